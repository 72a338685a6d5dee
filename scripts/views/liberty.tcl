# ----------------------------------------------------------------------------
# liberty.tcl  Timing model of the block in function, one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_drivers.tcl]

set corner $::env(VIEW_CORNER)
load_corner $corner
set spef [corner_spef $corner]
require_files $spef
read_spef $spef
check_parasitics

# The top drives the clock pins with its own tree, so the model starts at
# the pins and takes no delay of the constraints' driving cell into its arcs
read_mode_without_clock_drivers func

write_timing_model -library_name aizawl_msd_$corner -cell_name $design_name \
  $output_dir/aizawl_msd_$corner.lib
