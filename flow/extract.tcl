# ----------------------------------------------------------------------------
# extract.tcl  Parasitics of a routed stage, for the ECO stage's repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# OpenRCX with the platform's rules, in a session of its own: run in the
# ECO session itself, the extraction left the routed wires in a form that
# the router then refused (DRT-1010, non-orthogonal wires at SRAM and port
# pins, run 7).
set stage $::env(EXTRACT_STAGE)
load_stage $stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/$stage.spef
puts "Wrote $pnr_dir/$stage.spef"
