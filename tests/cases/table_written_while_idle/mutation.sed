# ----------------------------------------------------------------------------
# mutation.sed  Table write data inverted while table_write is low
# ----------------------------------------------------------------------------

s/^  assign table_wdata               = m_entry;$/  assign table_wdata               = table_write ? m_entry : ~m_entry;/
