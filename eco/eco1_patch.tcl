# ----------------------------------------------------------------------------
# eco1_patch.tcl  Functional ECO 1, first stage: the netlist patch on release
#                 1.0's final database, placed in the merger's space, its
#                 registers scan flops in the existing chains and on new
#                 leaves of the existing clk_core tree
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
package require json

read_libraries
read_db $::env(ECO_START)
set_dont_use $::dont_use_cells
set_parasitics

set block    [ord::get_db_block]
set db       [ord::get_db]
set tie_name sky130_fd_sc_hd__conb_1
set inv_name sky130_fd_sc_hd__inv_2
set leaf_name sky130_fd_sc_hd__clkinv_8
set notes    {}

# Lines of the record; written at the end, since a file kept open across the
# timer's output redirection (tee) lost its writes
proc note {line} {
  lappend ::notes $line
}

proc xy_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_iterms {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

# Loads of a net that keep it alive: inputs other than antenna diodes, and ports
proc live_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
      incr count
    }
  }
  return $count
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# ============================================================================
# Fill
# ============================================================================

# The final database carries decaps and fill; the patch's cells need the
# room, and the final stage fills again. remove_fillers leaves the decaps,
# which the final stage placed as fill, so they are removed by name.
remove_fillers
set fill_removed 0
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__(decap|fill)_[0-9]+$} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "ECO 1: $fill_removed decap and fill cells removed"

# ============================================================================
# Patch
# ============================================================================

set new_insts    {}
set clock_sinks  {}
set reset_sinks  {}
set sweep_nets   {}
set removed_regs {}
set touched_names {}
set tie_count    0
set inv_count    0
set scan_new     {}

proc pin_net {ref consumer_iterm} {
  global block db
  if {[dict exists $ref net]} {
    return [$block findNet [dict get $ref net]]
  }
  if {[dict exists $ref reg]} {
    set inst [$block findInst [dict get $ref reg]]
    if {$inst eq "NULL"} {
      fail "register [dict get $ref reg] is not in the database"
    }
    set pin [dict get $ref pin]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" && $pin eq "Q_N"} {
      # A scan flop without Q_N: an inverter from Q, one per register
      set name [$inst getName]_eco1_qn
      set inverter [$block findInst $name]
      if {$inverter eq "NULL"} {
        set inverter [odb::dbInst_create $block [$db findMaster $::inv_name] $name]
        set net [odb::dbNet_create $block ${name}_out]
        [$inverter findITerm A] connect [[$inst findITerm Q] getNet]
        [$inverter findITerm Y] connect $net
        lappend ::new_insts $inverter
        incr ::inv_count
      }
      return [[$inverter findITerm Y] getNet]
    }
    if {$iterm eq "NULL"} {
      fail "register [dict get $ref reg] has no pin $pin"
    }
    if {[$iterm getNet] eq "NULL"} {
      fail "register [dict get $ref reg] pin $pin is not connected"
    }
    return [$iterm getNet]
  }
  if {[dict exists $ref via]} {
    set inst [$block findInst [dict get $ref via]]
    if {$inst eq "NULL" || [$inst findITerm [dict get $ref pin]] eq "NULL" || [[$inst findITerm [dict get $ref pin]] getNet] eq "NULL"} {
      fail "no net at [dict get $ref via]/[dict get $ref pin] for a unit input"
    }
    return [[$inst findITerm [dict get $ref pin]] getNet]
  }
  if {[dict exists $ref const]} {
    set value [dict get $ref const]
    set name eco1_tie_$::tie_count
    incr ::tie_count
    set tie [odb::dbInst_create $block [$db findMaster $::tie_name] $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$tie findITerm [expr {$value ? "HI" : "LO"}]] connect $net
    lappend ::new_insts $tie
    return $net
  }
  if {[dict exists $ref clock]} {
    lappend ::clock_sinks [list $consumer_iterm [dict get $::peers [dict get $ref clock]]]
    return ""
  }
  if {[dict exists $ref reset]} {
    lappend ::reset_sinks [list $consumer_iterm [dict get $::peers [dict get $ref reset]]]
    return ""
  }
  fail "unread pin reference $ref"
}

foreach patch_file $::env(ECO_PATCHES) {
  set channel [open $patch_file]
  set patch [json::json2dict [read $channel]]
  close $channel
  set unit [dict get $patch instance]
  set peers [dict get $patch peers]
  note "Patch of $unit ([dict get $patch module]) from $patch_file"

  # Nets of the patch
  foreach cell [dict get $patch cells] {
    dict for {pin ref} [dict get $cell pins] {
      if {[dict exists $ref net] && [$block findNet [dict get $ref net]] eq "NULL"} {
        odb::dbNet_create $block [dict get $ref net]
      }
    }
  }
  foreach rewire [dict get $patch rewire] {
    set ref [dict get $rewire to]
    if {[dict exists $ref net] && [$block findNet [dict get $ref net]] eq "NULL"} {
      odb::dbNet_create $block [dict get $ref net]
    }
  }

  # Cells of the patch
  set added_registers [dict get $patch added_registers]
  set made 0
  foreach cell [dict get $patch cells] {
    set name [dict get $cell name]
    if {[$block findInst $name] ne "NULL"} {
      fail "patch cell $name is already in the database"
    }
    set master_name [dict get $cell master]
    # A new register is made as its scan twin, as the flow's scan
    # replacement makes every register but the controllers'
    if {$name in $added_registers} {
      if {![regexp {^sky130_fd_sc_hd__df(rtp|xtp|stp|rbp|sbp|xbp)_([0-9]+)$} $master_name -> kind size]} {
        fail "new register $name ($master_name) has no scan twin"
      }
      set master_name sky130_fd_sc_hd__sdf${kind}_$size
      lappend scan_new $name
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      fail "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_insts $inst
    incr made
    dict for {pin ref} [dict get $cell pins] {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        fail "$name has no pin $pin"
      }
      set net [pin_net $ref $iterm]
      if {$net ne ""} {
        $iterm connect $net
      }
    }
  }
  note "Cells added: $made"
  note "Registers added: [llength [dict get $patch added_registers]]"

  # Changed registers take the new next-state logic
  foreach rewire [dict get $patch rewire] {
    set inst [$block findInst [dict get $rewire inst]]
    if {$inst eq "NULL"} {
      fail "changed register [dict get $rewire inst] is not in the database"
    }
    set iterm [$inst findITerm [dict get $rewire pin]]
    set old [$iterm getNet]
    set net [pin_net [dict get $rewire to] $iterm]
    if {$old ne "NULL"} {
      lappend sweep_nets $old
      note "Rewired [$inst getName]/[dict get $rewire pin]: [$old getName] -> [$net getName]"
    }
    $iterm disconnect
    $iterm connect $net
  }

  foreach name [dict get $patch removed_registers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "removed register $name is not in the database"
    }
    lappend removed_regs $inst
  }
}

# ============================================================================
# Removed registers
# ============================================================================

# A removed register leaves its scan chain: the scan input of the next
# register in the chain, or the chain's output, takes this register's scan
# input. Its functional loads are the old logic, which the sweep removes.
foreach inst $removed_regs {
  set name [$inst getName]
  set q_net [[$inst findITerm Q] getNet]
  set scan_iterm [$inst findITerm SCD]
  if {$scan_iterm eq "NULL"} {
    fail "removed register $name is not a scan register"
  }
  set scan_net [$scan_iterm getNet]
  set bridged 0
  if {$q_net ne "NULL"} {
    foreach iterm [$q_net getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst || ![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SCD" || [string match "*dlxtn*" [[$load getMaster] getName]]} {
        $iterm disconnect
        $iterm connect $scan_net
        incr bridged
      }
    }
    foreach bterm [$q_net getBTerms] {
      fail "removed register $name ends a chain at port [$bterm getName]"
    }
    lappend sweep_nets $q_net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isOutputSignal]} {
      lappend sweep_nets [$iterm getNet]
    }
  }
  lappend touched_names [$scan_net getName]
  note "Removed register $name ([[$inst getMaster] getName]), $bridged scan loads bridged to [$scan_net getName]"
  odb::dbInst_destroy $inst
}

# ============================================================================
# Sweep
# ============================================================================

# Cells whose outputs no longer reach a live load are removed, from the old
# next-state logic of the changed registers and the removed registers
# backwards. Antenna diodes on a dead net go with it.
set removed_cells 0
set removed_nets 0
set work [lmap net $sweep_nets {$net getName}]
array set dead_seen {}
while {[llength $work] > 0} {
  set next {}
  foreach name $work {
    set net [$block findNet $name]
    if {$net eq "NULL" || [info exists dead_seen($name)] || [live_loads $net] > 0} {
      continue
    }
    set dead_seen($name) 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
        note "Removed diode [$inst getName] on $name"
        odb::dbInst_destroy $inst
        incr removed_cells
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set all_dead 1
    foreach output [output_iterms $inst] {
      if {[$output getNet] ne "NULL" && [live_loads [$output getNet]] > 0} {
        set all_dead 0
      }
    }
    if {!$all_dead} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend next [[$iterm getNet] getName]
      }
    }
    note "Removed cell [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
    incr removed_cells
  }
  set work $next
}
# Nets left with no pin at all
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    note "Removed net [$net getName]"
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
note "Swept $removed_cells cells and $removed_nets nets"
puts "ECO 1 patch: [llength $new_insts] cells added, [llength $removed_regs] registers and $removed_cells cells removed"

# Every net left must have a driver if it has loads
set undriven 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
    continue
  }
  if {[driver_of $net] eq "NULL" && [live_loads $net] > 0} {
    puts "Net [$net getName] has loads and no driver"
    incr undriven
  }
}
if {$undriven > 0} {
  fail "$undriven nets lost their drivers"
}

# ============================================================================
# Placement of the new cells
# ============================================================================

# Each new cell starts at the centre of the placed cells it connects to and
# is then moved, ten times over, to the mean of its nets' other cells; the
# cells it reaches only through other new cells follow them. The placed
# cells stay where they are, and the legalizer then finds each new cell the
# nearest free sites.
set unit_box [list 1e18 1e18 -1e18 -1e18]
set ux 0.0
set uy 0.0
set un 0
foreach inst [$block getInsts] {
  if {[string match "u_merger/*" [$inst getName]] && [$inst isPlaced]} {
    lassign [xy_of $inst] x y
    set ux [expr {$ux + $x}]
    set uy [expr {$uy + $y}]
    incr un
  }
}
set unit_xy [list [expr {$ux / $un}] [expr {$uy / $un}]]
array set is_new {}
foreach inst $new_insts {
  set is_new($inst) 1
}
array set pos {}
foreach inst $new_insts {
  set pos($inst) $unit_xy
}
for {set round 0} {$round < 12} {incr round} {
  foreach inst $new_insts {
    set sx 0.0
    set sy 0.0
    set n 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set others [$net getITerms]
      if {[llength $others] > 40} {
        continue
      }
      foreach other $others {
        set cell [$other getInst]
        if {$cell eq $inst} {
          continue
        }
        if {[info exists is_new($cell)]} {
          lassign $pos($cell) x y
        } else {
          lassign [xy_of $cell] x y
        }
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr n
      }
    }
    if {$n > 0} {
      set pos($inst) [list [expr {$sx / $n}] [expr {$sy / $n}]]
    }
  }
}
# The global placer then places the new cells alone, from those positions,
# around the placed cells, which are locked. Placed at their positions and
# legalized alone, the new cells filled every gap around the merger (40 um
# bins 96 to 99% full); spread by hand to bins of at most 65% fill they
# took 4.0 m of wire in 10,171 nets, and global routing overflowed by
# 309,613 around the merger.
foreach inst $new_insts {
  lassign $pos($inst) x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
set locked_old {}
foreach inst [$block getInsts] {
  if {![info exists is_new($inst)] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked_old $inst
  }
}
global_placement -skip_initial_place -density 0.6
foreach inst $locked_old {
  $inst setPlacementStatus PLACED
}

proc legalize_new {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists ::is_new($inst)]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters $::tie_name -left 1 -right 1
  detailed_placement
  check_placement -verbose
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_new

set spread 0.0
foreach inst $new_insts {
  lassign $pos($inst) x0 y0
  lassign [xy_of $inst] x1 y1
  set spread [expr {max($spread, abs($x1 - $x0) + abs($y1 - $y0))}]
}
puts [format "ECO 1 placement: largest move from a start position %.1f um" [um $spread]]

# ============================================================================
# Clock
# ============================================================================

# The new registers hang on new leaves, clkinv_8 like the tree's own, each
# taking at most 20 registers within 250 um, as the tree stage's leaves do.
# A new leaf is fed from the spine of the nearest existing leaf, whose
# inputs keep the tree's polarity and depth.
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

# The new registers hang on new leaves of at most 20 registers within
# 250 um (clkinv_8, as the tree's own). Each leaf joins the nearest existing
# spine within 400 um that has taken fewer than two new leaves, has fewer
# than 16 in all, and whose latest sink, timed here on placement parasitics,
# stays at or below 3.08 ns with 40 ps for each new leaf. Leaves that no
# spine takes get new spines (clkinv_16, with the trunk rule) of at most 8
# leaves, within 60 um of the branch inverter whose latest sink stays
# earliest. Trials on placement parasitics, against 3.134 ns for the tree's
# latest sink before the patch: with the new cells at their connections'
# centres, all 64 leaves on the nine nearest spines gave 3.264 ns, eight new
# spines at the leaves' centres 3.207 ns, leaves spread over spines by their
# arrivals 3.235 ns; with the new cells placed by the global placer, new
# spines beside the branches gave 3.294 ns, new spines at their leaves'
# centres 3.509 ns, and this rule 3.185 ns.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

proc sinks_below {net} {
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[regexp {clkinv|clkbuf} [get_property $cell ref_name]] && [llength $outputs] == 1} {
      lappend sinks {*}[sinks_below [get_nets -of_objects $outputs]]
    } else {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc tree_nodes {pattern} {
  set nodes {}
  foreach net [get_nets $pattern] {
    set worst 0.0
    foreach sink [sinks_below $net] {
      set worst [expr {max($worst, [get_property $sink arrival_max_rise])}]
    }
    set db_net [[ord::get_db_block] findNet [get_full_name $net]]
    lassign [xy_of [[driver_of $db_net] getInst]] x y
    lappend nodes [list [um $x] [um $y] $db_net $worst [llength [get_pins -of_objects $net -filter "direction == input"]]]
  }
  return $nodes
}

set spines   [tree_nodes clk_core_spine_*_out]
set branches [tree_nodes clk_core_branch_*_out]
set trunk_rule [[$block findNet clk_core_spine_0_out] getNonDefaultRule]
set spine_leaves 8
set spine_step   0.035
set spine_offset [expr {[info exists ::env(ECO_SPINE_OFFSET)] ? $::env(ECO_SPINE_OFFSET) : 60.0}]
set clock_mode   [expr {[info exists ::env(ECO_CLOCK_MODE)] ? $::env(ECO_CLOCK_MODE) : "spines"}]
set spine_reach  400.0
set late_limit   3.08

proc next_free {prefix} {
  set index 0
  while {[[ord::get_db_block] findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  return $index
}

proc add_clock_inverter {name master_name input_net xy} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst   [odb::dbInst_create $block $master $name]
  set net    [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  lassign $xy x y
  $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set ::is_new($inst) 1
  return $inst
}

proc centre_of {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc load_delay {distance} {
  return [expr {0.66e-3 * (17.0 + 0.2 * $distance)}]
}

# A register joins the net of the nearest register of its unit on the same
# clock or reset input
proc nearest_peer_net {iterm peers pin} {
  lassign [xy_of [$iterm getInst]] x y
  set best "NULL"
  set best_distance 1e18
  foreach name $peers {
    set peer [[ord::get_db_block] findInst $name]
    if {$peer eq "NULL" || [$peer findITerm $pin] eq "NULL" || [[$peer findITerm $pin] getNet] eq "NULL"} {
      continue
    }
    lassign [xy_of $peer] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [[$peer findITerm $pin] getNet]
    }
  }
  if {$best eq "NULL"} {
    fail "no register of the unit to take the $pin net of [[$iterm getInst] getName] from"
  }
  return $best
}

# Few registers on a clock (the FIFO's) join the leaf of their nearest peer;
# the merger's 700 take the new spines and leaves below.
set tree_sinks {}
set direct 0
foreach sink $clock_sinks {
  lassign $sink iterm peers
  if {[llength $clock_sinks] < 40 || ![regexp {^clk_core_leaf_} [[nearest_peer_net $iterm $peers CLK] getName]]} {
    set net [nearest_peer_net $iterm $peers CLK]
    $iterm connect $net
    lappend touched_names [$net getName]
    note "Register [[$iterm getInst] getName] joins clock net [$net getName]"
    incr direct
  } else {
    lappend tree_sinks $iterm
  }
}
set sinks [lmap iterm $tree_sinks {concat [lmap v [xy_of [$iterm getInst]] {um $v}] [list $iterm]}]
set leaf_items {}
foreach group [split_groups $sinks 20 250] {
  lappend leaf_items [concat [centre_of $group] [list $group]]
}
array set branch_late {}
array set branch_count {}
foreach branch $branches {
  lassign $branch bx by net worst count
  set branch_late([$net getName]) $worst
  set branch_count([$net getName]) $count
  note [format "Branch %s: %d spines, latest sink %.3f ns" [$net getName] $count $worst]
}
set new_leaves {}
set leaf_count 0
set spine_count_new 0
# Leaves first join existing spines within reach that have room (no more
# than two new leaves each, and 16 leaves in all), nearest first; the rest
# get new spines.
set spine_nodes [tree_nodes clk_core_spine_*_out]
array set spine_added {}
set rest {}
foreach leaf_item $leaf_items {
  lassign $leaf_item lx ly group
  set best ""
  set best_distance 1e18
  if {$clock_mode eq "spines"} {
    foreach spine $spine_nodes {
      lassign $spine sx sy net worst count
      set name [$net getName]
      set added [expr {[info exists spine_added($name)] ? $spine_added($name) : 0}]
      set distance [expr {abs($sx - $lx) + abs($sy - $ly)}]
      if {$added >= 2 || $count + $added >= 16 || $distance > $spine_reach || $worst + 0.04 * ($added + 1) > $late_limit} {
        continue
      }
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
  }
  if {$best eq ""} {
    lappend rest $leaf_item
    continue
  }
  incr spine_added([$best getName])
  set leaf [add_clock_inverter clk_core_leaf_[next_free clk_core_leaf] $leaf_name $best [list $lx $ly]]
  set leaf_net [[$leaf findITerm Y] getNet]
  foreach item $group {
    [lindex $item 2] connect $leaf_net
  }
  lappend new_leaves $leaf
  lappend touched_names [$best getName]
  incr leaf_count
  note [format "New leaf %s: %d registers at (%.1f, %.1f), fed from %s at %.0f um" [$leaf getName] [llength $group] $lx $ly [$best getName] $best_distance]
}
set leaf_items $rest

foreach spine_group [expr {[llength $leaf_items] ? [split_groups $leaf_items $spine_leaves 0] : {}}] {
  lassign [centre_of $spine_group] cx cy
  set best ""
  set best_late 1e18
  foreach branch $branches {
    lassign $branch bx by net
    set name [$net getName]
    set late [expr {$branch_late($name) + $spine_step}]
    if {$branch_count($name) >= 6} {
      continue
    }
    if {$late < $best_late} {
      set best_late $late
      set best $branch
    }
  }
  if {$best eq ""} {
    fail "no branch can take another spine"
  }
  lassign $best bx by net
  set branch_late([$net getName]) $best_late
  incr branch_count([$net getName])
  # beside the branch inverter, toward the leaves
  set distance [expr {abs($cx - $bx) + abs($cy - $by)}]
  set step [expr {$distance > $spine_offset ? $spine_offset / $distance : 1.0}]
  set sx [expr {$bx + ($cx - $bx) * $step}]
  set sy [expr {$by + ($cy - $by) * $step}]
  set spine [add_clock_inverter clk_core_spine_[next_free clk_core_spine] sky130_fd_sc_hd__clkinv_16 $net [list $sx $sy]]
  set spine_net [[$spine findITerm Y] getNet]
  $spine_net setNonDefaultRule $trunk_rule
  lappend new_leaves $spine
  lappend touched_names [$net getName]
  incr spine_count_new
  note [format "New spine %s at (%.1f, %.1f) for leaves around (%.1f, %.1f): %d leaves, fed from %s, predicted latest sink of the branch %.3f ns" \
    [$spine getName] $sx $sy $cx $cy [llength $spine_group] [$net getName] $best_late]
  foreach leaf_item $spine_group {
    lassign $leaf_item lx ly group
    set leaf [add_clock_inverter clk_core_leaf_[next_free clk_core_leaf] $leaf_name $spine_net [list $lx $ly]]
    set leaf_net [[$leaf findITerm Y] getNet]
    foreach item $group {
      [lindex $item 2] connect $leaf_net
    }
    lappend new_leaves $leaf
    incr leaf_count
    note [format "New leaf %s: %d registers at (%.1f, %.1f)" [$leaf getName] [llength $group] $lx $ly]
  }
}
puts "ECO 1 clock: [llength $tree_sinks] registers on $leaf_count new leaves, $spine_count_new new spines; $direct on existing leaves"
# ============================================================================
# Reset
# ============================================================================

# Each new register takes the reset net of the nearest register of its unit
# on the same reset input
array set reset_added {}
foreach sink $reset_sinks {
  lassign $sink iterm peers
  set net [nearest_peer_net $iterm $peers RESET_B]
  $iterm connect $net
  incr reset_added([$net getName])
  lappend touched_names [$net getName]
}
puts "ECO 1 reset: [llength $reset_sinks] registers on [array size reset_added] reset nets"
foreach {net count} [array get reset_added] {
  note "Reset net $net: $count new registers"
}

# ============================================================================
# Scan
# ============================================================================

# The plan makes every register but the clock controllers' a scan flop, in
# chains of one domain each. The new registers are scan twins (above); each
# domain's new registers are cut into as many slices from west to east as
# the domain has chains, as the flow's stitching cuts the domain, and chain
# j takes slice j. The slice is ordered nearest first from the chain
# register nearest its centre and put into the chain just after that
# register, so every chain keeps its ends, its domain and each synchronizer
# first stage's place ahead of its second stage. Each new register takes
# the scan enable net of the nearest scan register.
source $::env(FLOW_DIR)/scan.tcl

# The next chain element from a net: scan inputs reached through buffers
# and hold delay cells, and output ports
proc chain_next {net} {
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
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list register $iterm]
      } elseif {[regexp {__(buf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$} [[$inst getMaster] getName]]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Chains of the database, from each scan input port to its scan output
set chain_lists {}
for {set index 0} {[$block findBTerm "$scan_in_port\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
  set members {}
  while {1} {
    set next [chain_next $net]
    set registers [lmap item $next {expr {[lindex $item 0] eq "register" ? [lindex $item 1] : [continue]}}]
    if {[llength $registers] == 0} {
      set ports [lmap item $next {expr {[lindex $item 0] eq "port" ? [[lindex $item 1] getName] : [continue]}}]
      if {"$scan_out_port\[$index\]" ni $ports} {
        fail "chain $index does not end at $scan_out_port\[$index\] after [llength $members] registers"
      }
      break
    }
    if {[llength $registers] != 1} {
      fail "chain $index forks after [llength $members] registers"
    }
    set inst [[lindex $registers 0] getInst]
    if {[llength $members] > 4000} {
      fail "chain $index does not end"
    }
    lappend members $inst
    set net [[$inst findITerm Q] getNet]
  }
  set found [clock_domain [lindex $members 0]]
  if {$found eq {}} {
    fail "no clock domain for chain $index"
  }
  lappend chain_lists [list $index [lindex $found 0] $members]
}

array set scan_enable_of {}
set chained_all {}
foreach chain $chain_lists {
  foreach inst [lindex $chain 2] {
    lappend chained_all [concat [xy_of $inst] [list $inst]]
  }
}
proc located {insts} {
  return [lmap inst $insts {concat [xy_of $inst] [list $inst]}]
}

# Items are {x y inst}
proc nearest_of {xy items} {
  lassign $xy x y
  set best ""
  set best_distance 1e18
  foreach item $items {
    lassign $item px py inst
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  return $best
}

set scan_added 0
foreach {domain controller chains} $scan_domains {
  set news {}
  foreach name $scan_new {
    set inst [$block findInst $name]
    set found [clock_domain $inst]
    if {$found eq {}} {
      fail "no clock domain for new register $name"
    }
    if {[lindex $found 0] eq $domain} {
      lappend news $inst
    }
  }
  set domain_chains [lmap chain $chain_lists {expr {[lindex $chain 1] eq $domain ? $chain : [continue]}}]
  if {[llength $domain_chains] != $chains} {
    fail "domain $domain has [llength $domain_chains] chains in the database, not $chains"
  }
  set news [lsort -command compare_x $news]
  set count [llength $news]
  for {set slice 0} {$slice < $chains} {incr slice} {
    set part [lrange $news [expr {$slice * $count / $chains}] [expr {($slice + 1) * $count / $chains - 1}]]
    if {[llength $part] == 0} {
      continue
    }
    lassign [lindex $domain_chains $slice] index chain_domain members
    set sx 0.0
    set sy 0.0
    foreach inst $part {
      lassign [xy_of $inst] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set centre [list [expr {$sx / [llength $part]}] [expr {$sy / [llength $part]}]]
    # The anchor is neither the chain's last register nor a first stage
    set anchors [lrange $members 0 end-1]
    set anchors [lmap inst $anchors {expr {[regexp {[./]stage_1\y} [plain_name $inst]] ? [continue] : $inst}}]
    set anchor [nearest_of $centre [located $anchors]]
    set after [lindex $members [expr {[lsearch -exact $members $anchor] + 1}]]
    # Nearest first from the anchor
    set order {}
    set at $anchor
    set left [located $part]
    while {[llength $left] > 0} {
      set next [nearest_of [xy_of $at] $left]
      lappend order $next
      set left [lmap item $left {expr {[lindex $item 2] eq $next ? [continue] : $item}}]
      set at $next
    }
    # The net that fed the next register's scan input now feeds the slice
    set scd_after [$after findITerm SCD]
    set previous [$scd_after getNet]
    lappend touched_names [$previous getName]
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set enable [[[nearest_of [xy_of $inst] $chained_all] findITerm SCE] getNet]
      [$inst findITerm SCE] connect $enable
      set scan_enable_of([$enable getName]) 1
      lappend touched_names [$enable getName]
      set previous [[$inst findITerm Q] getNet]
    }
    $scd_after disconnect
    $scd_after connect $previous
    incr scan_added [llength $order]
    note [format "Scan chain %d (%s): %d new registers after %s, ahead of %s" \
      $index $domain [llength $order] [plain_name $anchor] [plain_name $after]]
  }
}
if {$scan_added != [llength $scan_new]} {
  fail "$scan_added of [llength $scan_new] new registers stitched into chains"
}
puts "ECO 1 scan: $scan_added new scan registers in chains, on [array size scan_enable_of] scan enable nets"

legalize_new
lappend new_insts {*}$new_leaves

estimate_parasitics -placement
set latest 0.0
set latest_pin ""
foreach net [get_nets clk_core_leaf_*_out] {
  foreach sink [get_pins -of_objects $net -filter "direction == input"] {
    set arrival [get_property $sink arrival_max_rise]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $sink]
    }
  }
}
puts [format "ECO 1 clock: latest clk_core sink %.3f ns at ss on placement parasitics, at %s" $latest $latest_pin]
note [format "Latest clk_core sink after the patch: %.3f ns at ss on placement parasitics (%s)" $latest $latest_pin]

# ============================================================================
# Record
# ============================================================================

# Nets are listed by name: a scan net bridged over one removed register can
# be removed with the next one in its chain.
set channel [open $pnr_dir/eco1_touched.txt w]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      puts $channel [[$iterm getNet] getName]
    }
  }
}
foreach name $touched_names {
  if {[$block findNet $name] ne "NULL"} {
    puts $channel $name
  }
}
close $channel
set channel [open $pnr_dir/eco1_replaced.txt w]
puts $channel [join $notes "\n"]
close $channel

# Every signal net is routed again. Release 1.0's wires left 5 to 9 tracks
# per global-route cell around the merger, and a global route of the new
# nets alone among them overflowed by 309,613 there.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "ECO 1: wires of $unrouted nets removed; the route stage routes every net"

global_connect
write_db $pnr_dir/eco1_1_patch.odb
puts "Saved $pnr_dir/eco1_1_patch.odb"
