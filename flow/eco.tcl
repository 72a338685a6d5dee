# ----------------------------------------------------------------------------
# eco.tcl  Scripted fixes on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 5_2_route
set ::clock_tree_built 1
read_constraints

set block       [ord::get_db_block]
set tie_cell    sky130_fd_sc_hd__conb_1

# ============================================================================
# Helpers
# ============================================================================

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

# ============================================================================
# Net names
# ============================================================================

# A Verilog netlist or SPEF cannot hold a wire and an instance of one name
# apart (the first routed run's tree nets shared their drivers' names), so
# the stage stops on any such pair.
set shared 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "Net [$net getName] shares its name with a cell"
    incr shared
  }
}
if {$shared > 0} {
  fail "$shared nets share a name with a cell"
}

# ============================================================================
# Extracted timing
# ============================================================================

# The route stage's database, extracted in a session of its own
# (flow/extract.tcl), gives the slack and slew that this stage starts from.
# Read before any global route of this session: read after it, the
# extracted parasitics stopped the later estimates on global routes.
foreach corner {ss ff} {
  set spef $pnr_dir/5_2_route_$corner.spef
  if {![file exists $spef]} {
    fail "no extracted parasitics at $spef"
  }
  read_spef -corner $corner $spef
}

proc setup_wns {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
}

proc slew_count {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  tee -variable report -quiet {report_check_types -max_slew -violators -format end}
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  return [regexp -all {\(VIOLATED\)} $report]
}

set extracted_wns [setup_wns]
puts [format "Extracted at ss: setup WNS %.3f ns, %d pins over the slew limit" $extracted_wns [slew_count]]

# ============================================================================
# Router state
# ============================================================================

# The router keeps no state between sessions, and its incremental mode
# crashes (signal 11 in addDirtyNet) on a net it has not routed itself, so
# the whole design is routed globally first, with the global route stage's
# adjustments; the placement is unchanged, so the guides are too.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.00
global_route -congestion_iterations 50 -congestion_report_file $pnr_dir/congestion_eco_start.rpt

# The estimate comes before the incremental mode, which refuses it
# (EST-0005, run 7); in that mode the repairs below re-estimate the nets
# they change on their incremental global routes, so they see their edits.
estimate_parasitics -global_routing
set estimated_wns [setup_wns]
puts [format "Estimated on global routes at ss: setup WNS %.3f ns, %d pins over the slew limit" \
  $estimated_wns [slew_count]]

array set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins_before([$net getName]) [net_pins $net]
  }
}

global_route -start_incremental

# Cells already placed stay where they are; only new and resized ones are
# legalized
set locked {}
array set cell_before {}
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# ============================================================================
# Repair
# ============================================================================

# Repair of slew, capacitance and setup on the global routes. With 10%
# slew margin, two pins stayed over the limit in sign-off's extraction
# (0.783 ns and 0.751 ns against 0.75 ns, run 8), so the margins are 25%.
# The setup
# margin is the gap by which the extracted worst slack lies below the
# estimate on this database, plus 0.05 ns, so that a repair on estimates
# reaches the extracted target.
set setup_margin [expr {max(0.05, $estimated_wns - $extracted_wns + 0.05)}]
puts [format "Setup margin %.3f ns" $setup_margin]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 25 -cap_margin 25
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
puts [format "After repair on global routes at ss: setup WNS %.3f ns, %d pins over the slew limit" \
  [setup_wns] [slew_count]]

# A resized cell may have to move, so it is unlocked with the new ones
foreach inst $locked {
  if {[[$inst getMaster] getName] ne [lindex $cell_before([$inst getName]) 0]} {
    $inst setPlacementStatus PLACED
  }
}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires whose pins changed, or whose cells changed master, place or
# orientation, are rerouted whole
array set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists cell_before($name)] && $cell_before($name) eq \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      set touched([[$iterm getNet] getName]) 1
    }
  }
}
# Nets under the route stage's last markers are routed again as well
set marked 0
set marker_file $pnr_dir/5_2_route_drc.rpt
if {![file exists $marker_file]} {
  fail "no marker report from the route stage at $marker_file"
}
set channel [open $marker_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    foreach source [split [string trim $sources] " "] {
      if {[regexp {^net:(.+)$} $source -> name] && [$block findNet $name] ne "NULL"} {
        if {![info exists touched($name)]} {
          set touched($name) 1
          incr marked
        }
      }
    }
  }
}
close $channel
puts "Nets under the route stage's markers: $marked"

set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[info exists pins_before($name)] && $pins_before($name) eq [net_pins $net] && ![info exists touched($name)]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "Rerouting $rerouted nets"

if {$rerouted == 0 && ![check_antennas]} {
  global_route -end_incremental -congestion_report_file $pnr_dir/congestion_eco.rpt
  puts "ECO: nothing to reroute"
  save_stage 5_3_eco
  exit
}

# A second router session breaks the trunk-rule nets that it reads back:
# in the first routed run 15 of them came out in two to seven pieces
# (parasitics and LVS saw the opens) with 45 minimum-area markers. On that
# run's routed database, a trial that destroyed the 54 trunk wires before
# the second session left every clock net whole in extraction. So whenever
# this stage routes, the trunk nets are routed afresh too.
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr trunk_nets
    }
  }
}
puts "Routing $trunk_nets trunk-rule nets afresh"
global_route -end_incremental -congestion_report_file $pnr_dir/congestion_eco.rpt

# ============================================================================
# Detailed route of the changes
# ============================================================================

set route_args [list \
  -output_drc  $pnr_dir/5_3_eco_drc.rpt \
  -output_maze $pnr_dir/eco_maze.log \
  -verbose     1]

# The router can stop with DRT-1231 on a pin of a net that this stage did
# not touch (run 8: RESET_B of a merger flop, on a reset net whose pins and
# cells were unchanged), and a second route in the same session made no
# progress. So the stage lists such pins in eco_no_access.txt and stops,
# and the make rule runs it again, when the wires of the listed pins' nets
# are destroyed before the route. A later run can stop on a pin further on
# (run 13: two pins, then a third).
proc pin_net {pin} {
  set slash [string last / $pin]
  set inst  [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    fail "no cell for pin $pin"
  }
  return [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
}

set no_access_file $pnr_dir/eco_no_access.txt
if {[file exists $no_access_file]} {
  set channel [open $no_access_file]
  foreach pin [split [string trim [read $channel]] "\n"] {
    set net [pin_net $pin]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "No access point at $pin last time: net [$net getName] is routed again"
  }
  close $channel
}

proc route_changes {} {
  set route_log ""
  if {![catch {tee -variable route_log [list detailed_route {*}$::route_args]} message]} {
    return
  }
  set channel [open $::no_access_file a]
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
    puts "No access point at $pin"
    puts $channel $pin
  }
  close $channel
  fail "detailed route stopped: $message"
}

route_changes

set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas -ratio_margin 10
  route_changes
  incr rounds
}
check_antennas -report_file $pnr_dir/eco_antennas.rpt
puts "ECO route: [detailed_route_num_drvs] violations"

# ============================================================================
# Notches at SRAM pins
# ============================================================================

# Where an SRAM pin stub lies off the met4 track, the router can leave the
# pin on its own x and jog to the track 0.27 um above the macro edge,
# leaving a notch between the pin's end and the jog that it marks as met4
# spacing on that one net and cannot clear (run 7: din0[31] of
# u_tbuf/u_buf_b_hi, in the route stage and again here). A met4 patch of
# the net over the marker closes the notch. Only a single-net marker no
# wider than the pin and inside its x span gets one.
proc sram_pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $::sram_master} {
      continue
    }
    set placed [$inst getBBox]
    set ox [$placed xMin]
    set oy [$placed yMin]
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set orient [$inst getOrient]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "met4"} {
          continue
        }
        set xs [list [$box xMin] [$box xMax]]
        set ys [list [$box yMin] [$box yMax]]
        if {$orient in {MY R180}} {
          set xs [lmap x $xs {expr {$width - $x}}]
        } elseif {$orient ni {R0 MX}} {
          fail "SRAM [$inst getName] has orientation $orient"
        }
        if {$orient in {MX R180}} {
          set ys [lmap y $ys {expr {$height - $y}}]
        }
        lappend boxes [list \
          [expr {$ox + [tcl::mathfunc::min {*}$xs]}] [expr {$oy + [tcl::mathfunc::min {*}$ys]}] \
          [expr {$ox + [tcl::mathfunc::max {*}$xs]}] [expr {$oy + [tcl::mathfunc::max {*}$ys]}]]
      }
    }
  }
  return $boxes
}

set patched 0
array set patch_seen {}
set channel [open $pnr_dir/5_3_eco_drc.rpt]
set lines [split [read $channel] "\n"]
close $channel
set type ""
set net_name ""
foreach line $lines {
  if {[regexp {violation type:\s*(.*)$} $line -> type]} {
    set net_name ""
    continue
  }
  if {[regexp {^\s*srcs:\s*net:(\S+)\s*$} $line -> net_name]} {
    continue
  }
  if {$type ne "Metal Spacing" || $net_name eq "" || \
      ![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer met4} $line -> x0 y0 x1 y1]} {
    continue
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  set box [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  foreach pin [sram_pin_boxes $net] {
    lassign $pin px0 py0 px1 py1
    lassign $box bx0 by0 bx1 by1
    if {$bx0 >= $px0 && $bx1 <= $px1 && ($by0 == $py1 || $by1 == $py0)} {
      if {[info exists patch_seen($net_name,$box)]} {
        break
      }
      set patch_seen($net_name,$box) 1
      # A patch path of the net's own wire: one point with a rectangle
      set cx [expr {($bx0 + $bx1) / 2}]
      set cy [expr {($by0 + $by1) / 2}]
      set encoder [odb::dbWireEncoder]
      $encoder append [$net getWire]
      $encoder newPath [[ord::get_db_tech] findLayer met4] ROUTED
      $encoder addPoint $cx $cy
      $encoder addRect [expr {$bx0 - $cx}] [expr {$by0 - $cy}] [expr {$bx1 - $cx}] [expr {$by1 - $cy}]
      $encoder end
      puts "Patched the notch of $net_name at $x0 $y0 $x1 $y1"
      incr patched
      break
    }
  }
}
puts "Patched $patched notches at SRAM pins"

save_stage 5_3_eco
