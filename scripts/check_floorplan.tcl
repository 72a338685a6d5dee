# ----------------------------------------------------------------------------
# check_floorplan.tcl  Placed design and flow settings against floorplan targets
# ----------------------------------------------------------------------------

# ============================================================================
# Targets
# ============================================================================

set target_core          {2748.50 2116.16}
set target_utilization   0.46
set target_aspect        1.3
set aspect_margin        0.01
set target_strip         20.0
set target_row_gap       60.0
set target_corridor      150.0
set target_top_channel   100.0
set distance_margin      10.0
set target_clock_height  375.0
set target_orient(west)  R180
set target_orient(east)  MX
set target_signal_top    met4
set target_supply_layer  met5
set target_pin_layers    {met3 met4}
set target_chains        {clk_rd 2 clk_core 5 clk_ring 1}
set sram_master          sky130_sram_2kbyte_1rw1r_32x512_8

# Rows from north to south, and the edge of each interface
set target_rows          {u_buf_a u_ram u_buf_b u_buf_c}
set target_edges {
  west   {clk_rd rst_rd_n rd_*}
  east   {defect_*}
  north  {clk_core rst_core_n clk_ring rst_ring_n ring_* scan_* test_mode occ_trigger_*}
}

set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(PNR_DIR)/4_place.odb"}]

set failures 0
set items    0

proc report_item {name passed detail} {
  incr ::items
  if {!$passed} {
    incr ::failures
  }
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

proc near {value target margin} {
  return [expr {abs($value - $target) <= $margin}]
}

proc plain_name {inst} {
  return [string map {/ . \\ {}} [$inst getName]]
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc compare_bottom {a b} {
  return [expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}]
}

foreach path [list $settings $database] {
  if {![file exists $path]} {
    puts "FAIL input                 $path is missing"
    puts "check_floorplan: FAIL"
    exit 1
  }
}

# ============================================================================
# Flow settings
# ============================================================================

source $settings

report_item "settings outline" [expr {[near $core_width [lindex $target_core 0] 1e-6] && [near $core_height [lindex $target_core 1] 1e-6]}] \
  "core $core_width x $core_height um"
report_item "settings aspect" [near [expr {$core_width / $core_height}] $target_aspect $aspect_margin] \
  [format "%.3f" [expr {$core_width / $core_height}]]
report_item "settings layers" \
  [expr {[lindex [split $signal_layers -] end] eq $target_signal_top && $supply_pin_layer eq $target_supply_layer}] \
  "signals $signal_layers, supply pins $supply_pin_layer"
foreach {side suffix orient} $sram_columns {
  report_item "settings orientation" [expr {$orient eq $target_orient($side)}] "$side column $orient"
}
set chain_settings [lmap {domain controller chains} $scan_domains {list $domain $chains}]
report_item "settings chains" [expr {[concat {*}$chain_settings] eq $target_chains}] "[concat {*}$chain_settings]"

# ============================================================================
# Outline
# ============================================================================

read_db $database
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

set recorded [odb::dbDoubleProperty_find $block synth_cell_area_um2]
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend macros $inst
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
if {$recorded eq "NULL"} {
  report_item utilization 0 "the floorplan recorded no synthesized cell area"
} else {
  # The frozen outline held 46% of release 1.0's netlist, so a larger
  # netlist starts higher in it, never lower
  set utilization [expr {([$recorded getValue] + $macro_area) / ($core_width * $core_height)}]
  set frozen [expr {[near $core_width [lindex $target_core 0] 0.005] && [near $core_height [lindex $target_core 1] 0.005]}]
  report_item utilization [expr {$frozen && $utilization >= $target_utilization}] \
    [format "%.2f%% of a %.2f x %.2f um core" [expr {100 * $utilization}] $core_width $core_height]
}
report_item aspect [near [expr {$core_width / $core_height}] $target_aspect $aspect_margin] \
  [format "%.3f" [expr {$core_width / $core_height}]]

# ============================================================================
# Macros
# ============================================================================

report_item "macro count" [expr {[llength $macros] == 8}] "[llength $macros] of $sram_master"

set grid [[ord::get_db_tech] getManufacturingGrid]
set legal 1
set detail "placed, on grid, inside the core, apart"
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] % $grid || [$box yMin] % $grid
      || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
      || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    set legal 0
    set detail "[plain_name $inst] is unplaced, off grid or outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      set legal 0
      set detail "[plain_name $inst] overlaps [plain_name $other]"
    }
  }
}
report_item "macro legality" $legal $detail

set column(west) {}
set column(east) {}
foreach inst $macros {
  set name [plain_name $inst]
  set side [expr {[regexp {_lo[./]u_macro$} $name] ? "west" : "east"}]
  lappend column($side) $inst
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  set inner [expr {$side eq "west" ? $x1 : $x0}]
  set clock [[$inst findITerm clk0] getBBox]
  set clock_x [um [expr {([$clock xMin] + [$clock xMax]) / 2}]]
  set clock_height [expr {[um [expr {([$clock yMin] + [$clock yMax]) / 2}]] - $y0}]
  set data [[$inst findITerm din0\[0\]] getBBox]
  set strip [expr {$side eq "west" ? $x0 - $core_x0 : $core_x1 - $x1}]
  report_item "macro orientation" [expr {[$inst getOrient] eq $target_orient($side)}] "$name [$inst getOrient]"
  report_item "macro pins" \
    [expr {abs($clock_x - $inner) < 1.0 && [near $clock_height $target_clock_height 5.0] && abs([um [$data yMax]] - $y1) < 1.0}] \
    [format "%s clk0 %.1f um up on the %s side, data on the %s edge" $name $clock_height \
      [expr {abs($clock_x - $inner) < 1.0 ? "centre" : "outer"}] [expr {abs([um [$data yMax]] - $y1) < 1.0 ? "north" : "south"}]]
  report_item "macro strip" [near $strip $target_strip 1.0] [format "%s %.2f um from the core edge" $name $strip]
}

# Rows from north to south, gaps between them, and the channel above
foreach side {west east} {
  set insts [lsort -decreasing -command compare_bottom $column($side)]
  set order [lmap inst $insts {
    set name [plain_name $inst]
    regexp {([^./]+)_(lo|hi)[./]u_macro$} $name -> row
    set row
  }]
  report_item "macro rows" [expr {$order eq $target_rows}] "$side column north to south: $order"

  set top [um [[[lindex $insts 0] getBBox] yMax]]
  report_item "top channel" [near [expr {$core_y1 - $top}] $target_top_channel $distance_margin] \
    [format "%s %.1f um" $side [expr {$core_y1 - $top}]]
  set gaps {}
  for {set i 1} {$i < [llength $insts]} {incr i} {
    lappend gaps [format "%.1f" [expr {[um [[[lindex $insts [expr {$i - 1}]] getBBox] yMin]] - [um [[[lindex $insts $i] getBBox] yMax]]}]]
  }
  set middle [expr {[llength $gaps] / 2}]
  set passed 1
  for {set i 0} {$i < [llength $gaps]} {incr i} {
    set target [expr {$i == $middle ? $target_corridor : $target_row_gap}]
    if {![near [lindex $gaps $i] $target $distance_margin]} {
      set passed 0
    }
  }
  report_item "macro channels" $passed "$side gaps north to south: $gaps um"
}

# ============================================================================
# Keep-outs
# ============================================================================

# Beside a macro's outer edge only taps, decap and port 1 ties; in the
# channels between macros only those and repair buffers. The pin corridor
# is steered by its soft blockage alone, and its logic is only counted.
set strip_boxes {}
set channel_boxes {}
set corridor_boxes {}
foreach side {west east} {
  set insts [lsort -command compare_bottom $column($side)]
  foreach inst $insts {
    set box [$inst getBBox]
    if {$side eq "west"} {
      lappend strip_boxes [list [$core xMin] [$box yMin] [$box xMin] [$box yMax]]
    } else {
      lappend strip_boxes [list [$box xMax] [$box yMin] [$core xMax] [$box yMax]]
    }
  }
  set middle [expr {[llength $insts] / 2}]
  for {set i 1} {$i < [llength $insts]} {incr i} {
    set below [[lindex $insts [expr {$i - 1}]] getBBox]
    set above [[lindex $insts $i] getBBox]
    set box [list [$below xMin] [$below yMax] [$below xMax] [$above yMin]]
    if {$i == $middle} {
      lappend corridor_boxes $box
    } else {
      lappend channel_boxes $box
    }
  }
}

proc inside {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

set strip_logic {}
set channel_logic {}
set corridor_logic 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  # Fill and antenna diodes are not logic: on a final database the filler
  # fills the channels, and the router's antenna repair puts diodes beside
  # the SRAM pins there (804 such cells in release 1.0's final database)
  if {[$inst isBlock] || [regexp {__tap|__decap_|__fill_|__diode_|__conb_1$} $master]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach strip $strip_boxes {
    if {[inside $strip $x $y]} {
      lappend strip_logic [plain_name $inst]
    }
  }
  if {![regexp {__(buf|clkbuf|inv|clkinv)_} $master]} {
    foreach channel $channel_boxes {
      if {[inside $channel $x $y]} {
        lappend channel_logic [plain_name $inst]
      }
    }
    foreach channel $corridor_boxes {
      if {[inside $channel $x $y]} {
        incr corridor_logic
      }
    }
  }
}
report_item "outer strips" [expr {[llength $strip_logic] == 0}] \
  "[llength $strip_logic] cells beside the macros' outer edges [lrange $strip_logic 0 4]"
report_item "channels" [expr {[llength $channel_logic] == 0}] \
  "[llength $channel_logic] logic cells between macros [lrange $channel_logic 0 4]"
puts [format "INFO %-22s %d logic cells in the two pin corridors" "corridors" $corridor_logic]

set soft_covered 0
foreach channel [concat $channel_boxes $corridor_boxes] {
  lassign $channel x0 y0 x1 y1
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
      incr soft_covered
      break
    }
  }
}
report_item "channel blockages" [expr {$soft_covered == [llength $channel_boxes] + [llength $corridor_boxes]}] \
  "$soft_covered of [expr {[llength $channel_boxes] + [llength $corridor_boxes]}] channels and corridors under a soft blockage"

# ============================================================================
# Pins
# ============================================================================

proc corridor {insts} {
  set insts [lsort -command compare_bottom $insts]
  set widest {0 0}
  for {set i 1} {$i < [llength $insts]} {incr i} {
    set y0 [um [[[lindex $insts [expr {$i - 1}]] getBBox] yMax]]
    set y1 [um [[[lindex $insts $i] getBBox] yMin]]
    if {$y1 - $y0 > [lindex $widest 1] - [lindex $widest 0]} {
      set widest [list $y0 $y1]
    }
  }
  return $widest
}

set span(west) [corridor $column(west)]
set span(east) [corridor $column(east)]
set misplaced {}
set wrong_layer {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set special [[$bterm getNet] isSpecial]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$special ? $layer ne $target_supply_layer : $layer ni $target_pin_layers} {
        lappend wrong_layer "$name:$layer"
      }
      if {$special} {
        continue
      }
      incr pin_count
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set edge south
      if {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
      }
      set expected none
      foreach {target_edge patterns} $target_edges {
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            set expected $target_edge
          }
        }
      }
      if {$edge ne $expected} {
        lappend misplaced "$name:$edge"
      } elseif {$edge in {west east} && ($y < [lindex $span($edge) 0] || $y > [lindex $span($edge) 1])} {
        lappend misplaced "$name:outside-corridor"
      }
    }
  }
}
report_item "pin sides" [expr {[llength $misplaced] == 0}] \
  "$pin_count signal pins, [llength $misplaced] off their edge [lrange $misplaced 0 5]"
report_item "pin layers" [expr {[llength $wrong_layer] == 0}] \
  "signals on $target_pin_layers, supplies on $target_supply_layer [lrange $wrong_layer 0 5]"

set centre_x [expr {[um [$die xMax]] / 2.0}]
set inner_west [um [[[lindex $column(west) 0] getBBox] xMax]]
foreach {pin target} [list clk_core $centre_x scan_clk $inner_west] {
  set box [[$block findBTerm $pin] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  report_item "clock pins" [near $x $target 5.0] [format "%s at x %.1f um, target %.1f" $pin $x $target]
}

# ============================================================================
# Scan chains
# ============================================================================

# Register pins and output ports reached from a net through buffers and inverters
proc scan_loads {net {pin_name SCD}} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {$current in $seen} {
      continue
    }
    lappend seen $current
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq $pin_name} {
        lappend found [list register $inst]
      } elseif {[regexp {__(buf|clkbuf|inv|clkinv|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$} [[$inst getMaster] getName]]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $found
}

# Controller that clocks a register, back through buffers and clock gates
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK_N]
  }
  for {set depth 0} {$depth < 64 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      return none
    }
    set source [[$net getFirstOutput] getInst]
    if {[regexp {^(u_clock_rd|u_clock_core|u_clock_ring)[./]} [plain_name $source] -> root]} {
      return [dict get {u_clock_rd clk_rd u_clock_core clk_core u_clock_ring clk_ring} $root]
    }
    set master [[$source getMaster] getName]
    set iterm [$source findITerm [expr {[regexp {dlclkp} $master] ? "CLK" : "A"}]]
  }
  return none
}

set scan_registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend scan_registers $inst
  }
}

set chained {}
set chain_domains {}
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set enable_loads [scan_loads $enable_net SCE]
for {set index 0} {[$block findBTerm "$scan_in_port\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
  set domains {}
  set length 0
  set ending "open"
  set last {}
  while {1} {
    set loads [scan_loads $net]
    set registers [lmap load $loads {expr {[lindex $load 0] eq "register" ? [lindex $load 1] : [continue]}}]
    set ports [lmap load $loads {expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [continue]}}]
    if {[llength $registers] == 1} {
      set register [lindex $registers 0]
      if {$register in $chained} {
        set ending "loop"
        break
      }
      lappend chained $register
      dict incr domains [clock_root $register]
      incr length
      set last $register
      set net [[$register findITerm Q] getNet]
      if {$net eq "NULL"} {
        break
      }
    } else {
      if {[llength $registers] == 0 && "$scan_out_port\[$index\]" in $ports} {
        set ending "port"
      }
      break
    }
  }
  set one_domain [expr {[dict size $domains] == 1 && ![dict exists $domains none]}]
  set domain [lindex [dict keys $domains] 0]
  set bad_end [expr {$last eq {} || [regexp -- {[./]stage_1\y|^u_reset_} [plain_name $last]]}]
  report_item "scan chain" [expr {$ending eq "port" && $one_domain && !$bad_end}] \
    [format "%d: %d registers, domains {%s}, ends %s%s" $index $length $domains \
      [expr {$ending eq "port" ? "at $scan_out_port\[$index\]" : "unterminated ($ending)"}] \
      [expr {$bad_end ? " on a synchronizer stage" : ""}]]
  if {$one_domain} {
    dict incr chain_domains $domain
  }
}

# A synchronizer's first stage shifts into its own second stage and into no
# other register, so its possibly metastable output loads one flop alone
set unpaired {}
set first_stages 0
foreach register $chained {
  if {![regexp {[./]stage_1\y} [plain_name $register]]} {
    continue
  }
  incr first_stages
  set net [[$register findITerm Q] getNet]
  set scan_next [lmap load [scan_loads $net SCD] {lindex $load 1}]
  set data_next {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend data_next [$iterm getInst]
    }
  }
  if {[llength $scan_next] != 1 || $scan_next ne $data_next} {
    lappend unpaired [plain_name $register]
  }
}
report_item "first stages" [expr {$first_stages > 0 && [llength $unpaired] == 0}] \
  "[expr {$first_stages - [llength $unpaired]}] of $first_stages synchronizer first stages shift into their own second stage[expr {[llength $unpaired] ? ", not [lrange $unpaired 0 4]" : ""}]"

set chain_counts [lmap {domain count} $target_chains {expr {[dict exists $chain_domains $domain] ? [dict get $chain_domains $domain] : 0}}]
report_item "chains per domain" [expr {$chain_counts eq [lmap {domain count} $target_chains {set count}]}] \
  "[lmap {domain count} $target_chains {set domain}]: $chain_counts"
report_item "scan coverage" [expr {[llength $chained] == [llength $scan_registers]}] \
  "[llength $chained] of [llength $scan_registers] scan registers in a chain"

set unscanned {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[regexp {^u_clock_(rd|core)[./]} $name] && [$inst findITerm SCD] ne "NULL"} {
    lappend unscanned $name
  }
}
report_item "controllers unscanned" [expr {[llength $unscanned] == 0}] \
  "[llength $unscanned] scan registers inside u_clock_rd or u_clock_core"

set enabled 0
foreach inst $scan_registers {
  set net [[$inst findITerm SCE] getNet]
  if {$net ne "NULL" && [list register $inst] in [lmap load $enable_loads {lrange $load 0 1}]} {
    incr enabled
  }
}
report_item "scan enable" [expr {$enabled == [llength $scan_registers]}] \
  "$enabled of [llength $scan_registers] SCE pins on $scan_enable_port"

# ============================================================================
# Routing layers
# ============================================================================

set tech [ord::get_db_tech]
set top_level [[$tech findLayer $target_signal_top] getRoutingLevel]
set block_top [$block getMaxRoutingLayer]
report_item "routing limit" [expr {$block_top == $top_level}] \
  "signal routing stops at level $block_top, $target_signal_top is $top_level"

set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  # Each wire is read path by path; a via up to a higher layer counts too
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
report_item "signal wires" [expr {$high_wires == 0}] "$high_wires signal wire shapes above $target_signal_top"

puts ""
puts [format "check_floorplan: %s (%d of %d items failed)" [expr {$failures ? "FAIL" : "PASS"}] $failures $items]
exit [expr {$failures ? 1 : 0}]
