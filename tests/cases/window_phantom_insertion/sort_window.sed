# ----------------------------------------------------------------------------
# sort_window.sed  Window takes an insertion on bit 63 of an idle word
# ----------------------------------------------------------------------------

s/^      arrive_valid <= insert_valid;$/      arrive_valid <= insert_valid | insert_word[63];/
