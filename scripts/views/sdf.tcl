# ----------------------------------------------------------------------------
# sdf.tcl  Delays of the final database for timed simulation
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

set corner $::env(VIEW_CORNER)
set sdf    $::env(SDF_FILE)
load_corner $corner

# Parasitics
# A SPEF older than the database belongs to an earlier run.
set spef [corner_spef $corner]
require_files $spef
if {[file mtime $spef] < [file mtime $final_db]} {
  fail "$spef is older than $final_db; make views first"
}
read_spef $spef
check_parasitics

# The flow mode leaves test_mode and scan_en free, so every arc of the
# clock muxes carries a delay, and it sets the boundary's drivers and loads.
read_mode flow

# Delays
file delete $sdf
write_sdf -divider . -include_typ -digits 4 -no_timestamp $sdf

if {![file exists $sdf] || [file size $sdf] == 0} {
  fail "write_sdf gave no delays for $corner"
}
puts "SDF $corner: $sdf"
