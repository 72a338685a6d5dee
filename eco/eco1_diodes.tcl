# ----------------------------------------------------------------------------
# eco1_diodes.tcl  Functional ECO 1: antenna diodes numbered again after the
#                  detailed route
# ----------------------------------------------------------------------------

# The patch stage's sweep removes the diodes of dead nets, which leaves gaps
# in the diodes' names (ANTENNA_1 to ANTENNA_1796 for 1,776 diodes in run
# 11). The first antenna repair after the detailed route stopped on signal
# 11 in setDiodeLoc in runs 10 and 11, which fits a new diode's name (from
# the count of diodes) being taken, so the diodes are numbered again from
# 1, in the order of their old numbers. The antenna rounds are then release
# 1.0's ECO stage's, which repairs the routed database.
source $::env(FLOW_DIR)/common.tcl

read_libraries
read_db $pnr_dir/$::env(ECO_FROM).odb
set block [ord::get_db_block]

set diodes {}
foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
    lappend diodes [list $number $inst]
  }
}
set diodes [lsort -integer -index 0 $diodes]
foreach item $diodes {
  [lindex $item 1] rename "eco1_diode_[lindex $item 0]"
}
set index 0
foreach item $diodes {
  incr index
  [lindex $item 1] rename "ANTENNA_$index"
}
if {$index == 0} {
  fail "no antenna diodes in $::env(ECO_FROM).odb"
}
puts "ECO 1 diodes: $index diodes numbered ANTENNA_1 to ANTENNA_$index"

write_db $pnr_dir/$::env(ECO_TO).odb
puts "Saved $pnr_dir/$::env(ECO_TO).odb"
