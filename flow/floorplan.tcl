# ----------------------------------------------------------------------------
# floorplan.tcl  Outline, macros, taps, ties, pins, clock roots, scan flops
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# ============================================================================
# Netlist and constraints
# ============================================================================

read_physical
read_libraries
read_verilog $::env(NETLIST)
link_design $design_name
set_dont_use $dont_use_cells

# ============================================================================
# Constant drivers
# ============================================================================

# Synthesis maps logic whose inputs are tied inside another module before it
# can see the constant, so some gates drive a fixed value (SRAM data bits of
# the track buffers that no writer sets). Such a net is skipped by
# repair_design, yet sign-off times its slew: run 7 had 15.8 ns there. Each
# one is driven by a tie cell instead, which repair_tie_fanout below places
# at its loads, and the gates left without loads are removed. Case analysis
# is not read yet, so only netlist constants count.
set tie_cell  sky130_fd_sc_hd__conb_1
set tie_count 0
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  set value [sta::pin_sim_logic_value $pin]
  if {$value ni {0 1}} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set inst  [$iterm getInst]
  set net   [$iterm getNet]
  if {[[$inst getMaster] getName] eq $tie_cell || $net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set tie [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $tie_cell] constant_tie_$tie_count]
  $iterm disconnect
  [$tie findITerm [expr {$value ? "HI" : "LO"}]] connect $net
  incr tie_count
}
eliminate_dead_logic
puts "Tied $tie_count constant driver outputs"

read_constraints
check_constraints

# ============================================================================
# Outline
# ============================================================================

# Utilization counts the synthesized cells and the macros over the core
set block       [ord::get_db_block]
set cell_area   0.0
set macro_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site         [[lindex [[ord::get_db] getLibs] 0] findSite unithd]
set site_width   [um [$site getWidth]]
set row_height   [um [$site getHeight]]

if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
    abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  error "aizawl_msd: core $core_width x $core_height um is not a whole number of sites and rows"
}
set core_x0      [expr {ceil($die_margin / $site_width) * $site_width}]
set core_y0      [expr {ceil($die_margin / $row_height) * $row_height}]
set core_x1      [expr {$core_x0 + $core_width}]
set core_y1      [expr {$core_y0 + $core_height}]

initialize_floorplan \
  -die_area  [list 0 0 [expr {$core_x1 + $core_x0}] [expr {$core_y1 + $core_y0}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site      unithd

source $platform_dir/make_tracks.tcl

# The checks read the netlist's own cell area from the block, since scan
# flops, taps and repair buffers change the placed area later.
odb::dbDoubleProperty_create $block synth_cell_area_um2 $cell_area

puts [format "Cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ============================================================================
# Macros
# ============================================================================

source $flow_dir/macros.tcl

# ============================================================================
# Outer strips and taps
# ============================================================================

clear_outer_strips

tapcell \
  -distance        14 \
  -tapcell_master  sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x    $sram_halo \
  -halo_width_y    $sram_halo

# ============================================================================
# Channel blockages
# ============================================================================

proc add_soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $blockage setSoft
}

# Channels and the pin corridor between macros of a column, out to the core edge
foreach {side suffix orient} $sram_columns {
  set insts [lsort -command compare_bottom $column_insts($side)]
  for {set i 1} {$i < [llength $insts]} {incr i} {
    set below [[lindex $insts [expr {$i - 1}]] getBBox]
    set above [[lindex $insts $i] getBBox]
    if {$side eq "west"} {
      add_soft_blockage $core_x0 [um [$below yMax]] [um [$below xMax]] [um [$above yMin]]
    } else {
      add_soft_blockage [um [$below xMin]] [um [$below yMax]] $core_x1 [um [$above yMin]]
    }
  }
}

# ============================================================================
# Tie cells
# ============================================================================

set tie_library [get_name [get_property [lindex [get_lib_cells */$tie_cell] 0] library]]
repair_tie_fanout -separation 0 $tie_library/$tie_cell/LO
repair_tie_fanout -separation 0 $tie_library/$tie_cell/HI

fix_outer_ties
fill_outer_windows

# The other ties sit on their pins, off the rows, until global placement
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tie_cell && ![$inst isFixed]} {
    $inst setPlacementStatus NONE
  }
}

# ============================================================================
# Pins
# ============================================================================

source $flow_dir/pins.tcl

# ============================================================================
# Clock roots
# ============================================================================

# The gate and mux of each fast controller root its tree. The clk_rd root
# stands at the inner end of the west corridor, where clk_rd and scan_clk
# arrive over similar distances, and the clk_core root under its pin.
proc fix_clock_root {controller x y} {
  set block [ord::get_db_block]
  lassign [fixed_site_map] rows occupied
  set site [[lindex [$block getRows] 0] getSite]
  set cells [insts_matching "^${controller}\[./\]u_(gate|mux)\[./\]u_cell$"]
  if {[llength $cells] != 2} {
    fail "expected the gate and mux cells of $controller, found [llength $cells]"
  }
  foreach inst $cells {
    if {![place_in_free_slot $inst [dbu $x] [dbu $y] $rows occupied [$site getWidth] [$site getHeight]]} {
      fail "no free site for [plain_name $inst]"
    }
  }
}

fix_clock_root u_clock_rd   [expr {$inner_west_x + 20}] $west_middle
fix_clock_root u_clock_core $centre_x [expr {$core_y1 - 20}]

# ============================================================================
# Scan flops
# ============================================================================

source $flow_dir/scan.tcl
replace_scan_flops

save_stage 2_floorplan
