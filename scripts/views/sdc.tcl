# ----------------------------------------------------------------------------
# sdc.tcl  Constraints of one mode as read on the final database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

set mode $::env(VIEW_MODE)
set ss   ss_100C_1v60
set ff   ff_n40C_1v95

# The port delays take as reference the register nearest the mean clock
# arrival at both sign-off corners, so both are loaded with their own
# parasitics before the constraints are read.
require_files $final_db [corner_spef $ss] [corner_spef $ff]
read_libraries
read_db $final_db
read_spef -corner ss [corner_spef $ss]
read_spef -corner ff [corner_spef $ff]
read_mode $mode

set written $output_dir/aizawl_msd_$mode.sdc.part
write_sdc -no_timestamp $written

# The writer keeps no comments, so the file names its source, where the
# reason for every exception stands
set input   [open $written]
set body    [read $input]
close $input
set channel [open $output_dir/aizawl_msd_$mode.sdc w]
puts $channel "# Mode $mode, written by write_sdc from sdc/aizawl_msd_$mode.sdc on [file tail $final_db]."
puts $channel "# The reason for each exception stands beside it in sdc/aizawl_msd_common.tcl."
puts -nonewline $channel $body
close $channel
file delete $written
