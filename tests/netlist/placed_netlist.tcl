# ----------------------------------------------------------------------------
# placed_netlist.tcl  Netlist of a placed database for early runs
# ----------------------------------------------------------------------------

read_db $::env(NETSIM_DB)
write_verilog $::env(NETSIM_NETLIST)
