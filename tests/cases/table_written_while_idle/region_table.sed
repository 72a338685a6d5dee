# ----------------------------------------------------------------------------
# region_table.sed  Region table writes in every cycle without a read
# ----------------------------------------------------------------------------

s/^  assign ram_select  = read | write;$/  assign ram_select  = 1'b1;/
s/^  assign ram_address = write ? write_address : read_address;$/  assign ram_address = read ? read_address : write_address;/
s/^    \.write   (write),$/    .write   (~read),/
