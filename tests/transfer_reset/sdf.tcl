# ----------------------------------------------------------------------------
# sdf.tcl  Delays and timing checks of the unit
# ----------------------------------------------------------------------------

# sta -exit tests/transfer_reset/sdf.tcl, with LIBERTY, UNIT_NETLIST, SDF_FILE,
# SOURCE_PERIOD and DESTINATION_PERIOD set

read_liberty $::env(LIBERTY)
read_verilog $::env(UNIT_NETLIST)
link_design msd_bundle_transfer

create_clock -name source_clk      -period $::env(SOURCE_PERIOD) [get_ports source_clk]
create_clock -name destination_clk -period $::env(DESTINATION_PERIOD) [get_ports destination_clk]
set_clock_groups -asynchronous -group source_clk -group destination_clk
set_load 0.02 [all_outputs]

write_sdf -divider . -include_typ -digits 4 -no_timestamp $::env(SDF_FILE)
if {![file exists $::env(SDF_FILE)] || [file size $::env(SDF_FILE)] == 0} {
  puts "FAIL sdf: write_sdf gave no delays"
  exit 1
}
puts "SDF $::env(SDF_FILE)"
