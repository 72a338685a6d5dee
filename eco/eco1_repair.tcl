# ----------------------------------------------------------------------------
# eco1_repair.tcl  Functional ECO 1: slew, capacitance, setup and hold repair
#                  of the patched database in one mode, on global routes
# ----------------------------------------------------------------------------

# Run once in func (design, setup and hold) and once in each test mode (hold
# only), as the clock tree stage's hold passes are. Placed cells stay; only
# new and resized cells are legalized.
source $::env(FLOW_DIR)/common.tcl

set from $::env(ECO_FROM)
set mode [file rootname [file tail $::env(SDC_FILE)]]
read_libraries
read_db $pnr_dir/$from.odb
set_dont_use $::dont_use_cells
set_parasitics
set ::clock_tree_built 1
read_constraints

set block    [ord::get_db_block]
set tie_cell sky130_fd_sc_hd__conb_1

# In func the repairs work on global routes. The test modes' hold passes
# work on placement parasitics, as the clock tree stage's do: their paths are
# short, and a global route of the whole block takes most of a session.
set func [expr {$mode eq "aizawl_msd_func"}]
proc estimate {} {
  if {$::func} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
if {$func} {
  set_global_routing_layer_adjustment met1 0.45
  set_global_routing_layer_adjustment met2 0.25
  set_global_routing_layer_adjustment met3 0.10
  set_global_routing_layer_adjustment met4 0.00
  tee -variable route_log "global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $pnr_dir/congestion_eco1_$mode.rpt"
  if {![regexp {Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
    fail "no overflow total in the global route log"
  }
  puts "ECO 1 global route in $mode: overflow $overflow"
  if {$overflow > 0} {
    fail "global route overflows by $overflow"
  }
}
estimate

proc slacks {label} {
  set ss [sta::find_scene ss]
  set ff [sta::find_scene ff]
  puts [format "ECO 1 %s in %s: setup WNS %.3f ns TNS %.2f ns at ss, hold WNS %.3f ns at ff" \
    $label $::mode [sta::time_sta_ui [sta::worst_slack_scene $ss max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ss max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $ff min]]]
}
slacks "before repair"
if {$func} {
  global_route -start_incremental
}

set locked {}
array set cell_before {}
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# The global-route estimate reads setup about 0.3 ns worse than sign-off's
# extraction on this block (release 1.0's records), so setup is repaired
# only where it is missed on the estimate, with no margin, in func.
if {$mode eq "aizawl_msd_func"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 25 -cap_margin 25
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin 0.0 -repair_tns 100
}
repair_timing -hold -hold_margin 0.05

set resized 0
foreach inst $locked {
  if {[[$inst getMaster] getName] ne $cell_before([$inst getName])} {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set added 0
foreach inst [$block getInsts] {
  if {![info exists cell_before([$inst getName])]} {
    incr added
  }
}
if {$func} {
  global_route -end_incremental -congestion_report_file $pnr_dir/congestion_eco1_${mode}_end.rpt
}
puts "ECO 1 repair in $mode: $added cells added, $resized resized"
estimate
slacks "after repair"

# Nets of added and resized cells are rerouted whole by the route stage
set channel [open $pnr_dir/eco1_touched_$mode.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists cell_before($name)] && $cell_before($name) eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      puts $channel [$net getName]
    }
  }
}
close $channel

write_db $pnr_dir/$::env(ECO_TO).odb
puts "Saved $pnr_dir/$::env(ECO_TO).odb"
