# ----------------------------------------------------------------------------
# forward_full.sed  forward_full AND chain stuck at 1 after entry 4
# ----------------------------------------------------------------------------

s/^      forward_full = forward_full & forward_valid\[k\];$/      forward_full = (k == 4) ? 1'b1 : forward_full \& forward_valid[k];/
