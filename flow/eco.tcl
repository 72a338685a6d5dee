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
# Weak drivers, found on extracted parasitics
# ============================================================================

# Read before any global route of this session: read after it, the
# extracted parasitics stopped the later estimates on global routes
# (EST-0005). The drivers found here are buffered below.
set spef $pnr_dir/5_2_route.spef
if {![file exists $spef]} {
  fail "no extracted parasitics at $spef"
}
read_spef -corner ss $spef
read_spef -corner ff $spef
set weak {}
foreach cell [get_cells *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 0.7} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    lappend weak [list $iterm $slew]
  }
}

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
# Clock ports
# ============================================================================

# One cell, placed at a point and legalized later, whose input joins the
# driving net and whose output net (NAME_out) takes the load pins over
proc add_buffer {name master_name driver_net xy loads} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set cell   [odb::dbInst_create $block $master $name]
  set net    [odb::dbNet_create $block ${name}_out]
  $net setSigType [$driver_net getSigType]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$cell findITerm A] connect $driver_net
  [$cell findITerm X] connect $net
  lassign $xy x y
  $cell setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
  $cell setPlacementStatus PLACED
  return $cell
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centre_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found ix iy
    set x [expr {$x + [um $ix]}]
    set y [expr {$y + [um $iy]}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc pin_centre {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Sign-off wants a buffer between every port and its logic, and a tree
# between a clock port and any register: the clk_core port met its
# controller's gate and six registers directly (run 7). A clkbuf_4 at the
# centre of those loads, beside the pin, adds the least delay to the tree.
set core_loads [input_loads [$block findNet clk_core]]
add_buffer clk_core_port_buffer sky130_fd_sc_hd__clkbuf_4 [$block findNet clk_core] \
  [centre_of $core_loads] $core_loads
puts "clk_core port buffer drives [llength $core_loads] controller pins"

# The clk_rd buffer halfway along the corridor left a 152 ps edge at
# typical on the controller's registers (limit 150 ps, run 7): it moves to
# three quarters of the way from the pin.
set rd_buffer [$block findInst clk_rd_port_buffer]
if {$rd_buffer eq "NULL"} {
  fail "no clk_rd port buffer"
}
lassign [centre_of [input_loads [[$rd_buffer findITerm X] getNet]]] load_x load_y
lassign [pin_centre clk_rd] pin_x pin_y
set master [$rd_buffer getMaster]
$rd_buffer setPlacementStatus PLACED
$rd_buffer setLocation \
  [expr {[dbu [expr {$pin_x + 0.75 * ($load_x - $pin_x)}]] - [$master getWidth] / 2}] \
  [expr {[dbu [expr {$pin_y + 0.75 * ($load_y - $pin_y)}]] - [$master getHeight] / 2}]

# ============================================================================
# Weak drivers of long nets
# ============================================================================

# Run 7 left 57 driver pins over the 0.75 ns slew limit at ss in sign-off,
# nearly all o21ai_0 cells of the track buffers driving 1.4 mm to an SRAM
# input buffer (worst 16.7 ns, with the antenna diodes of that wire), and
# nor2_1 cells of the FIFO with 16 loads. repair_design counted none of
# them as a slew violation, though the timer gave 15.8 ns on placement
# parasitics too. So each driver whose slew on the extracted parasitics
# (flow/extract.tcl, in a session before this one) is over 0.7 ns gets a
# buf_8 beside it and another halfway to the centre of its loads.
set split 0
foreach entry $weak {
  lassign $entry iterm slew
  set net   [$iterm getNet]
  set loads [input_loads $net]
  if {![llength $loads]} {
    continue
  }
  lassign [$iterm getAvgXY] found dx dy
  set dx [um $dx]
  set dy [um $dy]
  lassign [centre_of $loads] cx cy
  set near [add_buffer weak_driver_${split}_a sky130_fd_sc_hd__buf_8 $net [list $dx $dy] $loads]
  set mid  [add_buffer weak_driver_${split}_b sky130_fd_sc_hd__buf_8 [[$near findITerm X] getNet] \
    [list [expr {($dx + $cx) / 2}] [expr {($dy + $cy) / 2}]] $loads]
  puts [format "Weak driver %s/%s: %.2f ns on extracted parasitics, two buf_8 on its net" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew]
  incr split
}
puts "Buffered $split weak drivers"

# ============================================================================
# Repair
# ============================================================================

# Repair of slew, capacitance and setup on the global routes. On extracted
# parasitics with estimates for new nets it put a clkdlybuf4s15_1 on a
# 20-load net and lost 1.5 ns of setup (run 7b), so estimates serve here.
# Should the global routes not serve the estimate, placement parasitics
# stand in, and the log says so.
if {[catch {estimate_parasitics -global_routing} message]} {
  puts "Estimate on global routes failed ($message): placement parasitics stand in"
  estimate_parasitics -placement
}
repair_design -slew_margin 10 -cap_margin 15
repair_timing -setup -setup_margin 0.05 -repair_tns 100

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

detailed_route {*}$route_args

set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas -ratio_margin 10
  detailed_route {*}$route_args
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
