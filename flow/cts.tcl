# ----------------------------------------------------------------------------
# cts.tcl  Clock trees, trunk rule, balancing and timing repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 4_place
read_constraints
estimate_parasitics -placement

set tie_cell       sky130_fd_sc_hd__conb_1
set clock_buffer   sky130_fd_sc_hd__clkbuf_16

# Each controller's output, and the tree it drives
set tree_roots {
  clk_rd    u_clock_rd/u_mux/u_cell
  clk_core  u_clock_core/u_mux/u_cell
  clk_ring  u_clock_ring/u_cell
}

# ============================================================================
# Helpers
# ============================================================================

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Puts one clock buffer in front of a load pin, beside it. Called again on
# the same pin, it grows a chain.
proc buffer_before {iterm name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_buffer]
  set buffer [odb::dbInst_create $block $master $name]
  set net    [$iterm getNet]
  set inner  [odb::dbNet_create $block ${name}_net]
  $inner setSigType CLOCK
  $iterm disconnect
  $iterm connect $inner
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  set location [[$iterm getInst] getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
}

proc db_iterm {pin_name} {
  return [sta::sta_to_db_pin [get_pins $pin_name]]
}

proc port_xy {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ============================================================================
# Test control nets
# ============================================================================

# Every mode holds scan_en and test_mode by case analysis, so repair passes
# over their nets: scan_en reaches all 7,264 scan flops from one port
# buffer. They are buffered here with the analysis lifted, before the tree
# takes its sites.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
read_constraints
estimate_parasitics -placement

# ============================================================================
# Trunk rule
# ============================================================================

# Twice the width and spacing on the clock layers: the clk_core trunk runs
# about 2.35 mm to the farthest SRAM, and the wider wire halves its
# resistance while the spacing keeps its coupling down.
set trunk_rule     CLOCK_TRUNK
set trunk_widths   {}
set trunk_spacings {}
foreach {layer_name factor} {li1 1 met1 1 met2 1 met3 2 met4 2 met5 1} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  lappend trunk_widths   $layer_name [expr {$factor * [um [$layer getWidth]]}]
  lappend trunk_spacings $layer_name [expr {$factor * [um [$layer getSpacing]]}]
}
create_ndr -name $trunk_rule -width $trunk_widths -spacing $trunk_spacings
set rule [[ord::get_db_block] findNonDefaultRule $trunk_rule]

# ============================================================================
# Tree levels
# ============================================================================

# Each tree has four inverter levels below its controller: roots beside the
# mux, branches at the centres of their regions, spines at the centres of
# theirs and leaves at the centres of their sink clusters. At the slow
# corner a clkbuf_16 takes 0.26 ns plus about 1.0 ns per pF, and a
# clkinv_16 0.10 ns plus 0.66 ns per pF, so inverters drive the long wires
# and the even count keeps the edge. Roots and branches fan out to four,
# since their wires are long and a clkinv_16 input is 38 fF; spines take up
# to 16 leaves, which with the bisection gives clk_core two roots (at 12 it
# gave four, and the mux's stage rose to 0.69 ns at ss). The builder's
# binary tree took five or six clkbuf_16 levels. Leaves also stay within a
# span, since a long thin cluster at a macro edge made the latest leaf in
# the first trial. A leaf takes at most 20 sinks, the constraints' fan-out
# limit (clusters of 24 broke it in the first routed run).
set tree_levels {
  leaf    sky130_fd_sc_hd__clkinv_8   20  250
  spine   sky130_fd_sc_hd__clkinv_16  16  0
  branch  sky130_fd_sc_hd__clkinv_16  4   0
  root    sky130_fd_sc_hd__clkinv_16  4   0
}

# Splits located loads in two at the median of the longer side until each
# group is small enough in count and, where a span is given, in half
# perimeter. Items are {x y name}, in microns.
proc split_groups {items limit span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set wide   [expr {$span > 0 && $width + $height > $span}]
  if {[llength $items] <= $limit && !$wide || [llength $items] < 2} {
    return [list $items]
  }
  set axis   [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                 [split_groups [lrange $sorted $half end] $limit $span]]
}

proc centre {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [um $x] [um $y]]
}

# One buffer or inverter whose input joins the driving net and whose output
# takes the given load pins over. The output net is named apart from the
# cell (NAME_out): a Verilog netlist or SPEF cannot hold a wire and an
# instance of one name.
proc add_tree_buffer {name master_name driver_net xy load_iterms} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master $name]
  set net    [odb::dbNet_create $block ${name}_out]
  set output [expr {[$buffer findITerm X] ne "NULL" ? "X" : "Y"}]
  $net setSigType CLOCK
  foreach iterm $load_iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm $output] connect $net
  lassign $xy x y
  set x [expr {[dbu $x] - [$master getWidth] / 2}]
  set y [expr {[dbu $y] - [$master getHeight] / 2}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc build_tree {clock root_cell} {
  set source [[db_iterm $root_cell/X] getNet]
  set sinks {}
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [concat [iterm_xy $iterm] [list $iterm]]
    }
  }

  set loads $sinks
  set counts {}
  foreach {level master limit span} $::tree_levels {
    set next {}
    set index 0
    foreach group [split_groups $loads $limit $span] {
      set xy [centre $group]
      if {$level eq "root"} {
        set xy [iterm_xy [db_iterm $root_cell/X]]
      }
      set buffer [add_tree_buffer ${clock}_${level}_$index $master $source $xy \
        [lmap item $group {lindex $item 2}]]
      lappend next [concat $xy [list [$buffer findITerm A]]]
      incr index
    }
    lappend counts "$index $level"
    set loads $next
  }
  puts "$clock tree: [llength $sinks] sinks, [join $counts {, }]"
}

# Each mux drives its roots' 77 fF, where a mux2_8 is 0.13 ns faster than
# the wrapper's mux2_4 at the slow corner and leaves them a sharper edge.
# The wider cell is legalized beside its gate.
set mux_master [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_8]
foreach {clock root} $tree_roots {
  set mux [[db_iterm $root/X] getInst]
  $mux swapMaster $mux_master
  $mux setPlacementStatus PLACED
}

foreach {clock root} $tree_roots {
  build_tree $clock $root
}

# Root, branch and spine nets carry the trunk rule; leaf nets are short and
# many. (Until run 9 the pattern left the branch nets out, and they were
# routed at single width.)
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^clk_(rd|core|ring)_(root|branch|spine)_[0-9]+_out$} [$net getName]]} {
    $net setNonDefaultRule $rule
  }
}

# clk_rd enters at the middle of the west edge and runs about 730 um along
# the corridor to its controller. Driven from the port, the controller's
# gate and synchronizer registers saw a 300 ps edge at typical (limit
# 150 ps) in the first routed run, and a buffer at the pin still left
# 381 ps. A clkbuf_8 beside the loads took 0.49 ns at ss behind the long
# wire's 0.44 ns edge, so a clkbuf_16 splits the wire. Halfway along, it
# left a 152 ps edge at typical on the controller's registers (run 7), so
# it stands at three quarters of the way from the pin.
proc port_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [concat [iterm_xy $iterm] [list $iterm]]
    }
  }
  return $loads
}

set port_net  [[ord::get_db_block] findNet clk_rd]
set rd_loads  [port_loads $port_net]
lassign [centre $rd_loads] load_x load_y
lassign [port_xy clk_rd] pin_x pin_y
add_tree_buffer clk_rd_port_buffer $clock_buffer $port_net \
  [list [expr {$pin_x + 0.75 * ($load_x - $pin_x)}] [expr {$pin_y + 0.75 * ($load_y - $pin_y)}]] \
  [lmap item $rd_loads {lindex $item 2}]
puts "clk_rd port buffer drives [llength $rd_loads] controller pins"

# Sign-off wants a buffer between every port and its logic, and the clk_core
# pin, which sits above its controller, met the controller's gate and six
# registers directly (run 7). Run 8 put a clkbuf_4 at the centre of those
# loads; timed again on run 8's routed database and extracted parasitics at
# ss, a clkbuf_16 there brings the gate's clock 58 ps and the mux output
# 85 ps earlier (1.079 against 1.164 ns), since its sharper edge also
# shortens the gate's own delay. The latest clk_core sink was then 1 ps over
# the 3.2 ns cap.
set port_net   [[ord::get_db_block] findNet clk_core]
set core_loads [port_loads $port_net]
add_tree_buffer clk_core_port_buffer $clock_buffer $port_net [centre $core_loads] \
  [lmap item $core_loads {lindex $item 2}]
puts "clk_core port buffer drives [llength $core_loads] controller pins"

set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
estimate_parasitics -placement

proc tree_sinks {clock} {
  set sinks {}
  foreach net [get_nets ${clock}_leaf_*] {
    lappend sinks {*}[get_pins -of_objects $net -filter "direction == input"]
  }
  return $sinks
}

# ============================================================================
# Late sinks
# ============================================================================

# The bisection balances counts, not wire: a spine whose leaves straggle
# along a macro edge, or a branch far from its root, leaves its sinks later
# than the rest (run 8: the latest clk_core sinks sat behind a spine whose
# leaves spanned 850 um, on the west half, whose root net was the heavier).
# For the latest sink, in turn: its leaf becomes a clkinv_16, its spine is
# split in two (a second inverter of the same size beside half of the
# loads, fed from the same net), its branch is split, or its leaf is split.
# A change stands only if the tree's latest arrival falls by more than
# 3 ps; otherwise it is undone and the next is tried. The pass ends when
# none helps. It times on placement parasitics: trials of spine span
# limits, more roots and roots moved toward their branches made the latest
# sink later there, since each added load to the mux or the root net.
proc tree_driver {pin} {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  return [get_cells -of_objects $driver]
}

proc latest_sink {clock} {
  set latest {}
  set arrival -1.0
  foreach pin [tree_sinks $clock] {
    set value [get_property $pin arrival_max_rise]
    if {$value > $arrival} {
      set arrival $value
      set latest $pin
    }
  }
  return [list $latest $arrival]
}

proc next_index {clock level} {
  set index 0
  while {[[ord::get_db_block] findInst ${clock}_${level}_$index] ne "NULL"} {
    incr index
  }
  return $index
}

# Splits the loads of one tree inverter; returns what undo_split needs
proc split_driver {inst level clock} {
  set db_inst [sta::sta_to_db_inst $inst]
  set output  [expr {[$db_inst findITerm X] ne "NULL" ? "X" : "Y"}]
  set net     [[$db_inst findITerm $output] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [concat [iterm_xy $iterm] [list $iterm]]
    }
  }
  if {[llength $loads] < 2} {
    return {}
  }
  set groups [split_groups $loads [expr {([llength $loads] + 1) / 2}] 0]
  set moved  [lmap item [lindex $groups 1] {lindex $item 2}]
  set name   ${clock}_${level}_[next_index $clock $level]
  set input  [[$db_inst findITerm A] getNet]
  set buffer [add_tree_buffer $name [[$db_inst getMaster] getName] $input \
    [centre [lindex $groups 1]] $moved]
  if {$level ne "leaf"} {
    [[ord::get_db_block] findNet ${name}_out] setNonDefaultRule $::rule
  }
  set old_location [$db_inst getLocation]
  lassign [centre [lindex $groups 0]] x y
  set master [$db_inst getMaster]
  $db_inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
  return [list $buffer $net $moved $db_inst $old_location]
}

proc undo_split {record} {
  lassign $record buffer net moved db_inst old_location
  set inner [[$buffer findITerm [expr {[$buffer findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $inner
  $db_inst setLocation {*}$old_location
}

proc resize_driver {inst master_name} {
  set db_inst [sta::sta_to_db_inst $inst]
  set old [[$db_inst getMaster] getName]
  if {$old eq $master_name} {
    return {}
  }
  $db_inst swapMaster [[ord::get_db] findMaster $master_name]
  return [list resize $db_inst $old]
}

proc undo_change {record} {
  if {[lindex $record 0] eq "resize"} {
    lassign $record kind db_inst old
    $db_inst swapMaster [[ord::get_db] findMaster $old]
  } else {
    undo_split [lrange $record 1 end]
  }
}

proc relieve_late_sinks {clock limit} {
  estimate_parasitics -placement
  lassign [latest_sink $clock] pin latest
  set changes 0
  while {$changes < $limit} {
    set leaf   [tree_driver $pin]
    set spine  [tree_driver [get_pins [get_full_name $leaf]/A]]
    set branch [tree_driver [get_pins [get_full_name $spine]/A]]
    set done 0
    foreach {action inst level} [list resize $leaf leaf split $spine spine split $branch branch split $leaf leaf] {
      set name [get_full_name $inst]
      if {$action eq "resize"} {
        set record [resize_driver $inst sky130_fd_sc_hd__clkinv_16]
      } else {
        set record [split_driver $inst $level $clock]
        if {[llength $record]} {
          set record [concat split $record]
        }
      }
      if {![llength $record]} {
        continue
      }
      estimate_parasitics -placement
      lassign [latest_sink $clock] next_pin next
      puts [format "%s: try %s %s: latest %.3f ns against %.3f ns" $clock $action $name $next $latest]
      if {$next < $latest - 0.003} {
        set pin $next_pin
        set latest $next
        incr changes
        set done 1
        break
      }
      undo_change $record
      estimate_parasitics -placement
    }
    if {!$done} {
      break
    }
  }
  puts [format "%s: %d changes, latest sink %.3f ns" $clock $changes $latest]
}

# Arrivals need propagated clocks, so the constraints are read again with
# the tree in place. clk_ring's tree is far inside its 4.0 ns cap.
set ::clock_tree_built 1
read_constraints
foreach clock {clk_rd clk_core} {
  relieve_late_sinks $clock 20
}

set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Scan clock balance
# ============================================================================

# In shift scan_clk reaches every register through all three muxes. Beside
# the port a clkbuf_16 for each mux drives its own wire there, and each
# branch is then delayed until the trees' shift arrivals agree. A tree's
# shift arrival is estimated from function: scan_clk at the mux's A1, plus
# the tree below.
foreach {clock root} $tree_roots {
  add_tree_buffer scan_clk_to_$clock $clock_buffer [[ord::get_db_block] findNet scan_clk] \
    [port_xy scan_clk] [list [db_iterm $root/A1]]
}


proc shift_arrival {clock root} {
  set sinks [tree_sinks $clock]
  set below [expr {[mean_arrival $sinks] - [get_property [get_pins $root/A0] arrival_max_rise]}]
  return [expr {[get_property [get_pins $root/A1] arrival_max_rise] + $below}]
}

# Arrivals need propagated clocks, so the constraints are read again with
# the tree in place.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set step   0.22
set latest 0.0
foreach {clock root} $tree_roots {
  set latest [expr {max($latest, [shift_arrival $clock $root])}]
}
foreach {clock root} $tree_roots {
  set count 0
  set branch [db_iterm $root/A1]
  while {$latest - [shift_arrival $clock $root] > $step / 2 && $count < 20} {
    buffer_before $branch scan_clk_${clock}_delay_$count
    incr count
    estimate_parasitics -placement
  }
  puts [format "scan_clk branch to %s: %d buffers, shift arrival %.3f ns against %.3f ns" $clock $count \
    [shift_arrival $clock $root] $latest]
}

set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Ring inputs in shift
# ============================================================================

# In shift the tester's ring inputs count from the mean scan_clk arrival,
# and the ring registers, behind the branch delayed to balance the trees,
# are clocked after it: the first routed run missed hold there by 43 ps at
# ff (16 endpoints), after this stage's repair had passed them on placement
# parasitics with its 0.05 ns margin. A delay cell behind each ring input's
# port buffer takes that buffer's loads; the inputs' setup budget is 16 ns
# of 40. Pins are moved in the database, since the registers' names hold
# brackets that get_pins reads as patterns.
set delayed 0
foreach port [[ord::get_db_block] getBTerms] {
  if {![string match ring_in_* [$port getName]] || [$port getIoType] ne "INPUT"} {
    continue
  }
  set port_buffer {}
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend port_buffer [$iterm getInst]
    }
  }
  if {[llength $port_buffer] != 1} {
    fail "[$port getName] does not drive exactly one port buffer"
  }
  set output {}
  foreach iterm [[lindex $port_buffer 0] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend output $iterm
    }
  }
  set loads [lmap iterm [[[lindex $output 0] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set cell  [add_tree_buffer ring_input_delay_$delayed sky130_fd_sc_hd__dlygate4sd3_1 \
    [[lindex $output 0] getNet] [iterm_xy [lindex $output 0]] $loads]
  [[$cell findITerm X] getNet] setSigType SIGNAL
  incr delayed
}
if {$delayed == 0} {
  fail "no ring input found to delay"
}
puts "Delayed $delayed ring inputs"

# ============================================================================
# Port budgets on the built tree
# ============================================================================

# With the tree in place the SDC propagates the clocks and ties each port
# budget to the mean arrival at the registers, so it is read again here.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_placement_timing "after the tree"

# ============================================================================
# Repair
# ============================================================================

set hold_margin 0.05

# The setup margin is carried on to routing; see the global route stage
repair_timing -setup -setup_margin 0.15
repair_timing -hold -hold_margin $hold_margin

set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_design_area
report_placement_timing "after repair"

set ff_scene [sta::find_scene ff]
puts [format "Hold at ff: WNS %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_scene $ff_scene min]]]

save_stage 5_cts
