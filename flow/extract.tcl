# ----------------------------------------------------------------------------
# extract.tcl  Parasitics of a routed stage, for the ECO stage's repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# OpenRCX in sessions of its own: run in the ECO session itself, the
# extraction left the routed wires in a form that the router then refused
# (DRT-1010, non-orthogonal wires at SRAM and port pins, run 7).
set stage $::env(EXTRACT_STAGE)
load_stage $stage

# The kit's rules of each corner and its resistance per cut, in ohms. With
# the platform's single rule file the ECO stage read -0.016 ns of setup
# where sign-off, on the kit's maximum rules, read -0.388 ns (run 8).
set corner_rules {
  ss  rules.openrcx.sky130A.max.calibre
  ff  rules.openrcx.sky130A.min.calibre
}
set cut_ohms {
  mcon  9.3
  via   4.5
  via2  3.41
  via3  3.41
  via4  0.38
}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# One corner a session, as sign-off extracts them
set corner $::env(EXTRACT_CORNER)
if {![dict exists $corner_rules $corner]} {
  fail "no extraction rules for corner $corner"
}
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/[dict get $corner_rules $corner]
write_spef $pnr_dir/${stage}_$corner.spef
puts "Wrote $pnr_dir/${stage}_$corner.spef"
