# ----------------------------------------------------------------------------
# make_db.tcl  A routed database with one signal wire on met5
# ----------------------------------------------------------------------------

# A copy of the final database in which one signal net gets a 20 um met5
# segment, so the floorplan check's "signal wires" item must fail on it.
# env: CASE_FROM (routed database), CASE_TO (the copy)
read_db $::env(CASE_FROM)
set block [ord::get_db_block]
set net [$block findNet {defect_valid}]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  puts "FAIL no routed net defect_valid in $::env(CASE_FROM)"
  exit 1
}
set met5 [[ord::get_db_tech] findLayer met5]
set driver [[$net getFirstOutput] getInst]
set box [$driver getBBox]
set x [$box xMin]
set y [$box yMin]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $met5 ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 20000}] $y
$encoder end
write_db $::env(CASE_TO)
puts "Wrote $::env(CASE_TO) with a met5 segment on defect_valid"
