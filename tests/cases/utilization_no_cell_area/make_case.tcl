# ----------------------------------------------------------------------------
# make_case.tcl  Final database without the floorplan's cell area
# ----------------------------------------------------------------------------

# Without the synthesized cell area that the floorplan records, planned
# utilization cannot be computed and the report must fail.
read_db $::env(FINAL_DB)

set block    [ord::get_db_block]
set recorded [odb::dbDoubleProperty_find $block synth_cell_area_um2]
if {$recorded eq "NULL"} {
  puts "Error: $::env(FINAL_DB) carries no synthesized cell area to take out"
  exit 1
}
odb::dbProperty_destroy $recorded
write_db $::env(CASE_DB)
