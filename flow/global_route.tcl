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

# Slew over the limit with scan_en and test_mode free, and the diode count
proc slew_summary {label} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  tee -variable report -quiet {report_check_types -max_slew -violators -format end}
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set count 0
  set worst 0.0
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      incr count
      set worst [expr {max($worst, $slew)}]
    } elseif {[regexp {VIOLATED} $line]} {
      fail "unread slew report line: $line"
    }
  }
  set diodes 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
      incr diodes
    }
  }
  puts [format "Slew %s: %d pins over the limit, worst %.3f ns, %d antenna diodes" $label $count $worst $diodes]
  return $count
}

# ============================================================================
# SRAM inputs
# ============================================================================

# An SRAM input has a gate area of 0.06 um2 in the run-time LEF, so the
# antenna repair kept adding diodes to nets into the macros (up to 88 on
# one net in the first routed run, whose load then broke the slew limit).
# A buffer 8 um out from each driven SRAM input takes the long wire on its
# own input, four times the macro's gate area, and leaves the pin a short
# one. The routed ECO stage did this in that run; here it comes before any
# route.
proc outside_pin {iterm distance} {
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  set sides [list \
    [expr {$y - [$box yMin]}] 0 -1 \
    [expr {[$box yMax] - $y}] 0 1 \
    [expr {$x - [$box xMin]}] -1 0 \
    [expr {[$box xMax] - $x}] 1 0]
  lassign [lrange [lsort -integer -stride 3 -index 0 $sides] 0 2] gap dx dy
  return [list [expr {[um $x] + $dx * $distance}] [expr {[um $y] + $dy * $distance}]]
}

set buffered 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [regexp {conb_1$} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    # SRAM pin names are bus bits without escaped brackets, which get_pins
    # takes literally
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pins [get_pins $pin_name]
    if {[llength $pins] != 1} {
      fail "SRAM pin $pin_name not found"
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $pins \
      -location [outside_pin $iterm 8.0] \
      -buffer_name sram_input_buffer_$buffered -net_name sram_input_net_$buffered
    incr buffered
  }
}
if {$buffered == 0} {
  fail "no SRAM input found to buffer"
}
puts "Buffered $buffered SRAM inputs"
detailed_placement

pin_access
route_globally initial

estimate_parasitics -global_routing
report_placement_timing "at global route"

# ============================================================================
# Repair
# ============================================================================

# Setup is repaired in function, with margin for the later extraction:
# the merger's two-cycle path from a track buffer read on the east column to
# a region table address on the west column read +0.219 ns here and
# +0.094 ns extracted after detailed routing (run 7). Hold is left to the tree stage's passes in
# every mode, since one pass here in function alone would undo nothing there.
# Long wires are split (max_wire_length), since in the first routed run
# nets from the west read-channel pins ran several millimetres on met3 and
# broke the antenna ratio after every diode round. The slew and
# capacitance margins cover extraction: SRAM data outputs read up to
# 34.4 fF there against their 27.56 fF limit. The setup margin covers the
# 0.12 ns by which the extracted worst path was later than this estimate.
# Case analysis is lifted for repair_design, which passes over nets that it
# holds constant.
set setup_margin 0.25
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_wire_length 600 -slew_margin 20 -cap_margin 25
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# An incremental route around this legalization crashed in the router's
# callback (addDirtyNet, signal 11), so the whole design is routed again.
detailed_placement
route_globally repair

estimate_parasitics -global_routing
report_placement_timing "after repair"
slew_summary "after repair"

# ============================================================================
# Antennas
# ============================================================================

# The SRAM copy carries gate areas on its inputs, so nets into the macros
# are judged too. The margin covers the later detailed route's detours.
repair_antennas -iterations 5 -ratio_margin 30
estimate_parasitics -global_routing
slew_summary "after antenna repair"

# Diodes load the nets they protect. Should they break the slew limit, the
# nets are repaired, the design routed again and the antennas repaired
# once more. repair_design on the global routes stops here with EST-0104
# (inconsistent parasitics state, run 8) once repair_antennas has changed
# them, so this repair estimates from placement; the route and estimate
# that follow judge it.
set round 0
while {[slew_summary "before round $round"] > 0 && $round < 2} {
  estimate_parasitics -placement
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 20 -cap_margin 25
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  detailed_placement
  route_globally slew_$round
  repair_antennas -iterations 5 -ratio_margin 30
  estimate_parasitics -global_routing
  incr round
}

check_placement -verbose
check_antennas -report_file $pnr_dir/grt_antennas.rpt

estimate_parasitics -global_routing
slew_summary "at the end of the stage"
report_design_area
report_placement_timing "after antenna repair"

set ff_scene [sta::find_scene ff]
puts [format "Hold at ff: WNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_scene $ff_scene min]]]

save_stage 5_1_grt
