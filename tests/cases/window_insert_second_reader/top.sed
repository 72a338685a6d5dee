# ----------------------------------------------------------------------------
# top.sed  Defect port also reads the insert word
# ----------------------------------------------------------------------------

s/^    \.head_word    (head_word),$/    .head_word    (head_valid ? head_word : insert_word),/
