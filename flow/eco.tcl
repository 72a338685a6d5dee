# ----------------------------------------------------------------------------
# eco.tcl  Scripted fixes on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 5_2_route
set ::clock_tree_built 1
read_constraints

set block       [ord::get_db_block]
set tie_cell    sky130_fd_sc_hd__conb_1
set diode_cell  sky130_fd_sc_hd__diode_2
set max_fanout  20

# ============================================================================
# Helpers
# ============================================================================

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

# A point the given distance out from a macro pin, away from the macro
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

# ============================================================================
# Net names
# ============================================================================

# The tree stage names each tree net after the cell that drives it, and a
# Verilog netlist or SPEF cannot hold a wire and an instance of one name
# apart, so those nets take a suffix.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_out
    incr renamed
  }
}
puts "Renamed $renamed nets that shared a name with a cell"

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

# ============================================================================
# Diodes
# ============================================================================

# An SRAM input has a gate area of 0.06 um2, so the antenna repair of the
# route stages kept adding diodes to nets into the macros, up to 88 on one
# net, whose load then broke the slew limit by up to 27 ns. Every diode
# goes; the SRAM inputs get buffers below, and the repair at the end of this
# stage puts back only what the buffered nets still need.
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $diode_cell} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Removed $removed diodes"

# Cells already placed stay where they are; only new ones are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# ============================================================================
# SRAM inputs
# ============================================================================

# A buffer 8 um out from each SRAM input pin takes the long wire on its own
# input, four times the macro's gate area, and leaves the pin a short one.
set buffered 0
foreach inst [$block getInsts] {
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
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [get_pins $pin_name] \
      -location [outside_pin $iterm 8.0] \
      -buffer_name sram_input_buffer_$buffered -net_name sram_input_net_$buffered
    incr buffered
  }
}
puts "Buffered $buffered SRAM inputs"

# ============================================================================
# Leaf fan-out
# ============================================================================

# Leaf clusters of up to 24 sinks broke the constraints' fan-out limit of
# 20, so a leaf with more gets a twin beside it on the same spine net, which
# takes the eastern half of its sinks.
set split 0
foreach inst [$block getInsts] {
  if {![regexp {^clk_(rd|core|ring)_leaf_[0-9]+$} [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net    [$output getNet]
  set sinks  [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $sinks] <= $max_fanout} {
    continue
  }
  set keyed  [lsort -integer -index 0 [lmap iterm $sinks {list [lindex [$iterm getAvgXY] 1] $iterm}]]
  set moved  [lmap entry [lrange $keyed [expr {[llength $keyed] / 2}] end] {lindex $entry 1}]
  set twin   [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_twin"]
  set twin_net [odb::dbNet_create $block "[$inst getName]_twin_out"]
  $twin_net setSigType CLOCK
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $twin_net
  }
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  set location [$inst getLocation]
  $twin setLocation [lindex $location 0] [lindex $location 1]
  $twin setPlacementStatus PLACED
  incr split
}
puts "Split $split leaves over a fan-out of $max_fanout"

# ============================================================================
# Clock ports
# ============================================================================

# clk_rd and clk_core reach their controllers' gates and six registers over
# bare wire, 730 um of it from the clk_rd pin, which left a 300 ps edge at
# typical on those clock pins. A clkbuf_16 beside each pin drives them.
foreach port {clk_rd clk_core} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [um [$core xMin]] + 5.0), [um [$core xMax]] - 5.0)}]
  set y [expr {min(max($y, [um [$core yMin]] + 5.0), [um [$core yMax]] - 5.0)}]
  # insert_buffer appends a number to the names it is given
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
    -load_pins [get_pins -of_objects [get_nets $port] -filter "direction == input"] \
    -location [list $x $y] -buffer_name ${port}_port_buffer -net_name ${port}_port_out]]
  [[$buffer findITerm X] getNet] setSigType CLOCK
}

# ============================================================================
# Ring inputs in shift
# ============================================================================

# In shift the tester's ring inputs count from the mean scan_clk arrival,
# and the ring registers, behind the branch delayed to balance the trees,
# are clocked 0.23 ns after it at the fast corner, so their hold missed by
# up to 43 ps with the tester's minimum of 0. A delay cell behind each ring
# input's port buffer covers it; the inputs' setup budget is 16 ns of 40.
set delayed 0
foreach port [$block getBTerms] {
  if {![string match ring_in_* [$port getName]] || [$port getIoType] ne "INPUT"} {
    continue
  }
  set port_buffer [lindex [lmap iterm [[$port getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
  set output [lindex [lmap iterm [$port_buffer getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set loads  [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}}]
  lassign [$output getAvgXY] found x y
  insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins [get_pins $loads] \
    -location [list [um $x] [um $y]] -buffer_name ring_input_delay_$delayed -net_name ring_input_delay_net_$delayed
  incr delayed
}
puts "Delayed $delayed ring inputs"

# ============================================================================
# Repair
# ============================================================================

# New nets have no global route yet, so placement parasitics stand in
estimate_parasitics -placement
repair_design
# The extracted worst path ran 0.12 ns later than this estimate, so setup
# is repaired with that margin
repair_timing -setup -setup_margin 0.15 -repair_tns 100

set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires whose pins changed are rerouted whole
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[info exists pins_before($name)] && $pins_before($name) eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "Rerouting $rerouted nets"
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

save_stage 5_3_eco
