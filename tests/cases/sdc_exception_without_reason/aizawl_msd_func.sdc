# ----------------------------------------------------------------------------
# aizawl_msd_func.sdc  Function constraints and one unexplained exception
# ----------------------------------------------------------------------------

source sdc/aizawl_msd_func.sdc

set_false_path -hold -from [get_ports scan_en]
