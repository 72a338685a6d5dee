# ----------------------------------------------------------------------------
# spef.tcl  Extracted parasitics of the final database, one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

set corner $::env(VIEW_CORNER)
check_corner $corner
set rules $rules_dir/[dict get $corner_rules $corner]
require_files $rules $final_db

read_db $final_db

# The kit's resistance per cut, in ohms
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

file delete [corner_spef $corner]

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
write_spef [corner_spef $corner]

# An unrouted database extracts nothing, and write_spef then only says so
if {![file exists [corner_spef $corner]]} {
  fail "extraction of $final_db gave no parasitics"
}
