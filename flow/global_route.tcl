# ----------------------------------------------------------------------------
# global_route.tcl  Global routing, repair and antenna diodes
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 5_cts
set ::clock_tree_built 1
read_constraints

set tie_cell sky130_fd_sc_hd__conb_1
set_placement_padding -masters $tie_cell -left 1 -right 1

# ============================================================================
# Global route
# ============================================================================

# met1 loses most to the rails and pin access, met2 to the cells' pins. The
# SRAMs' data pins are met4 stubs on their north edges, whose escapes and the
# nets over the macros share met4 alone: with 0.15 held back there the first
# channel row above each macro overflowed by up to five tracks, while met4
# was 9% used in all, so met4 keeps all its tracks.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.00
set_routing_layers -signal $signal_layers -clock $clock_layers

proc route_globally {label} {
  tee -variable route_log "global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $::pnr_dir/congestion_$label.rpt"
  if {![regexp {Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
    fail "no overflow total in the global route log"
  }
  if {$overflow > 0} {
    fail "global route overflows by $overflow after $label"
  }
  puts "Global route after $label: no overflow"
}

pin_access
route_globally initial

estimate_parasitics -global_routing
report_placement_timing "at global route"

# ============================================================================
# Repair
# ============================================================================

# Setup is repaired in function. Hold is left to the tree stage's passes in
# every mode, since one pass here in function alone would undo nothing there.
repair_design
repair_timing -setup -repair_tns 100

# An incremental route around this legalization crashed in the router's
# callback (addDirtyNet, signal 11), so the whole design is routed again.
detailed_placement
route_globally repair

estimate_parasitics -global_routing
report_placement_timing "after repair"

# ============================================================================
# Antennas
# ============================================================================

# The SRAM copy carries gate areas on its inputs, so nets into the macros
# are judged too. The margin covers the later detailed route's detours.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $pnr_dir/grt_antennas.rpt

estimate_parasitics -global_routing
report_design_area
report_placement_timing "after antenna repair"

set ff_scene [sta::find_scene ff]
puts [format "Hold at ff: WNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_scene $ff_scene min]]]

save_stage 5_1_grt
