# ----------------------------------------------------------------------------
# repair.tcl  Scan stitching, port buffers and placement repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl

load_stage 4_1_global_place

set tie_cell sky130_fd_sc_hd__conb_1

# ============================================================================
# Scan chains
# ============================================================================

# Chains are stitched before the constraints are read. Stitched after them,
# the timer went on timing scan_in and scan_out without their exceptions, and
# SCE without its case value, until the design was read afresh.
stitch_scan_chains

read_constraints
check_constraints

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4

# repair_design passes over a net that case analysis holds constant, and
# func holds scan_en and test_mode low, which fixes nets that toggle in
# shift and capture. The analysis is lifted for the repair.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_placement_timing "after repair"

# conb_1 beside some cells breaks npc.2, so it keeps one free site each side
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose

report_design_area
report_placement_timing "after detailed placement"

save_stage 4_place
