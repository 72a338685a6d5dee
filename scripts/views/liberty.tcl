# ----------------------------------------------------------------------------
# liberty.tcl  Timing model of the block in function, one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

set corner $::env(VIEW_CORNER)
load_corner $corner
set spef [corner_spef $corner]
require_files $spef
read_spef $spef
check_parasitics
read_mode func

write_timing_model -library_name aizawl_msd_$corner -cell_name $design_name \
  $output_dir/aizawl_msd_$corner.lib
