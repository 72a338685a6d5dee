# ----------------------------------------------------------------------------
# mutation.sed  Age 15 counts lost as a walk starts
# ----------------------------------------------------------------------------

# The bound differs only once a region has stayed open for 16 tracks, far
# beyond the search, so the induction step must reject this copy.
s/^      for (int k = 1; k < AGES; k++) begin$/      for (int k = 1; k < AGES - 1; k++) begin/
