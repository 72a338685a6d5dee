# ----------------------------------------------------------------------------
# eco_size.tcl  Cell sizing on the ECO stage's extracted parasitics
# ----------------------------------------------------------------------------
#
# The ECO stage repairs on global-route estimates, and the wires that its
# router then draws for the new and moved cells can be slower than those
# estimates (run 14: +0.010 ns estimated, -0.172 ns extracted). This stage
# reads the ECO stage's own extraction of every net and changes only the
# drive strength of cells, which leaves each net's extracted wire as it is:
# the timing that it judges is the extraction with the new cells' pins.
# The resized cells are then legalized with every other cell held, and only
# their nets are routed again.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

set from_stage 5_3_eco
set to_stage   5_4_size
load_stage $from_stage
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

foreach corner {ss ff} {
  set spef $pnr_dir/${from_stage}_$corner.spef
  if {![file exists $spef]} {
    fail "no extracted parasitics at $spef"
  }
  read_spef -corner $corner $spef
}

# Targets on the extraction. The margins are for the resized cells' new
# wires: 0.10 ns of setup at ss and a slew 7% under the limit.
set setup_target 0.10
set slew_limit   0.75
set slew_target  0.70
set max_rounds   200

proc setup_wns {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
}
proc hold_wns {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
}
proc endpoint_slack {pin} {
  set ends [find_timing_paths -to $pin -path_delay max -scenes ss]
  if {[llength $ends] == 0} {
    fail "no path to [get_full_name $pin]"
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# Pins over a slew limit, in every mode: scan_en and test_mode are left
# free, as in the ECO stage's count.
proc slew_violators {limit} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_max_transition $limit [current_design]
  tee -variable report -quiet {report_check_types -max_slew -violators -format end}
  set_max_transition $::slew_limit [current_design]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  if {[regexp -all {\(VIOLATED\)} $report] != [llength $pins]} {
    fail "unparsed lines in the slew report"
  }
  return $pins
}

# ============================================================================
# Candidate cells
# ============================================================================

# The same function at every other drive strength that the flow may use.
# Registers, clock cells, tie cells and macros keep their cells, except
# that a register may take a stronger drive to mend the slew of its output.
proc is_usable {master} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $master]} {
      return 0
    }
  }
  return [expr {[[ord::get_db] findMaster $master] ne "NULL"}]
}

array set family {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[regexp {^(sky130_fd_sc_hd__.+)_([0-9]+)$} $name -> base drive] && [is_usable $name]} {
      lappend family($base) [list $drive $name]
    }
  }
}
foreach base [array names family] {
  set family($base) [lmap pair [lsort -integer -index 0 $family($base)] {lindex $pair 1}]
}

proc candidates {inst allow_registers} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return {}
  }
  if {[$master isSequential] && !$allow_registers} {
    return {}
  }
  if {[regexp {^sky130_fd_sc_hd__(clkbuf|clkinv|clkdlybuf|dlclkp|sdlclkp|conb|dlygate|dlymetal|decap|fill|tap)} $name]} {
    return {}
  }
  if {[string match clk_* [$inst getName]] || [string match u_clock_* [$inst getName]]} {
    return {}
  }
  if {![regexp {^(sky130_fd_sc_hd__.+)_([0-9]+)$} $name -> base drive] || ![info exists ::family($base)]} {
    return {}
  }
  return [lsearch -all -inline -not -exact $::family($base) $name]
}

set resized {}
proc resize {inst master} {
  replace_cell [$inst getName] $master
  if {[$inst getName] ni $::resized} {
    lappend ::resized [$inst getName]
  }
}

record_before
set start_wns  [setup_wns]
set start_hold [hold_wns]
set hold_floor [expr {min($start_hold, 0.05)}]
set start_slew [llength [slew_violators $slew_limit]]
puts [format "Extracted at ss: setup WNS %.3f ns, %d pins over the slew limit; hold WNS at ff %.3f ns" \
  $start_wns $start_slew $start_hold]

# ============================================================================
# Slew
# ============================================================================

# Each pin over the target slew gets the smallest stronger drive of its
# net's driver that brings it under the target without a loss of setup
# or hold.
set long_wires {}
proc repair_slew {} {
  set ::long_wires {}
  set fixed 0
  foreach pin_name [slew_violators $::slew_target] {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      fail "no pin $pin_name"
    }
    set net [$::block findNet [get_full_name [get_nets -of_objects $pin]]]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      puts "Slew at $pin_name: no driver cell"
      continue
    }
    if {[get_property $pin slew_max] <= $::slew_target} {
      continue
    }
    set now [[$driver getMaster] getName]
    set wns [setup_wns]
    set hold [hold_wns]
    set done 0
    foreach master [candidates $driver 1] {
      if {[lsearch -exact $::family([regsub {_[0-9]+$} $now {}]) $master] <= \
          [lsearch -exact $::family([regsub {_[0-9]+$} $now {}]) $now]} {
        continue
      }
      resize $driver $master
      set slew [get_property $pin slew_max]
      if {$slew <= $::slew_target && [setup_wns] >= min($wns - 1e-4, $::setup_target) && [hold_wns] >= min($hold, $::hold_floor)} {
        puts [format "Slew at %s: %s %s -> %s, %.3f ns" $pin_name [$driver getName] $now $master $slew]
        incr fixed
        set done 1
        break
      }
      replace_cell [$driver getName] $now
    }
    if {!$done} {
      puts "Slew at $pin_name: no stronger drive of [$driver getName] ($now) serves"
      lappend ::long_wires [list $pin_name [$driver getName]]
    }
  }
  return $fixed
}

# ============================================================================
# Setup
# ============================================================================

# The largest slew on the pins of a cell's nets, in the mode loaded
proc local_slew {inst} {
  set worst 0.0
  set cell [sta::find_instance [$inst getName]]
  foreach net [get_nets -of_objects [get_pins -of_objects $cell]] {
    foreach pin [get_pins -of_objects $net] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# The worst endpoint under the target: every cell of its worst path is
# tried at each other drive strength, and the one change that gains the
# endpoint most, with no loss of the design's worst setup slack, hold or
# slew, is kept. The round repeats until every endpoint meets the target or
# no change gains 1 ps.
proc repair_setup {} {
  array set stuck {}
  for {set round 0} {$round < $::max_rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
      -sort_by_slack -scenes ss -slack_max $::setup_target]
    set path_end ""
    foreach candidate_end $ends {
      if {![info exists stuck([get_full_name [$candidate_end pin]])]} {
        set path_end $candidate_end
        break
      }
    }
    if {$path_end eq ""} {
      return
    }
    # Names first: a path object does not outlive a change of a cell
    set end_name [get_full_name [$path_end pin]]
    set path_cells {}
    foreach pin [[$path_end path] pins] {
      set cell [$pin instance]
      if {$cell ne "NULL" && $cell ne ""} {
        lappend path_cells [get_full_name $cell]
      }
    }
    set end_pin [sta::find_pin $end_name]
    set slack [endpoint_slack $end_pin]
    set wns [setup_wns]
    set hold [hold_wns]
    set best ""
    set best_slack [expr {$slack + 0.001}]
    foreach name [lsort -unique $path_cells] {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set now [[$inst getMaster] getName]
      set local_before [local_slew $inst]
      foreach master [candidates $inst 0] {
        replace_cell [$inst getName] $master
        set new_slack [endpoint_slack $end_pin]
        if {$new_slack > $best_slack && [setup_wns] >= $wns - 1e-4 && [hold_wns] >= min($hold, $::hold_floor) && \
            [local_slew $inst] <= max($local_before, $::slew_target)} {
          set best [list $inst $master $now]
          set best_slack $new_slack
        }
        replace_cell [$inst getName] $now
      }
    }
    if {$best eq ""} {
      puts [format "Setup at %s: %.3f ns, no change gains" $end_name $slack]
      set stuck($end_name) 1
      continue
    }
    lassign $best inst master now
    resize $inst $master
    puts [format "Setup at %s: %.3f -> %.3f ns, %s %s -> %s" $end_name $slack $best_slack [$inst getName] $now $master]
  }
}

set slew_fixed [repair_slew]
repair_setup
set slew_fixed [expr {$slew_fixed + [repair_slew]}]

set end_wns  [setup_wns]
set end_hold [hold_wns]
set end_slew [llength [slew_violators $slew_limit]]
puts [format "After sizing on the extraction at ss: setup WNS %.3f ns, %d pins over the slew limit; hold WNS at ff %.3f ns; %d cells resized" \
  $end_wns $end_slew $end_hold [llength $resized]]
foreach name $resized {
  set inst [$block findInst $name]
  puts "Resized $name: [lindex $cell_before($name) 0] -> [[$inst getMaster] getName]"
}

# ============================================================================
# Long wires
# ============================================================================

# A pin over the slew target whose driver has no stronger drive is at the
# end of a wire too long for it: a buffer halfway between the driver and
# the pin takes that pin's load. Halfway can fall on a macro, which the
# wire goes round (run 14: a track buffer's data input buffer, 567 um from
# its driver on the far side of the SRAM), so a point on a macro moves to
# the macro's nearest edge, 10 um outside it. The two new wires have no
# extraction in this session, so nothing is judged after this step; the
# stage's own extraction judges the result.
proc off_macros {x y} {
  set margin [dbu 10]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set moves [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $margin}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $margin}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}]]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

set inserted {}
foreach item $long_wires {
  lassign $item pin_name driver_name
  set pin [sta::find_pin $pin_name]
  set driver [$block findInst $driver_name]
  set slash [string last / $pin_name]
  set load [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  set load_iterm [$load findITerm [string range $pin_name [expr {$slash + 1}] end]]
  set dx [expr {([[$driver getBBox] xMin] + [[$driver getBBox] xMax]) / 2}]
  set dy [expr {([[$driver getBBox] yMin] + [[$driver getBBox] yMax]) / 2}]
  set lx [expr {([[$load getBBox] xMin] + [[$load getBBox] xMax]) / 2}]
  set ly [expr {([[$load getBBox] yMin] + [[$load getBBox] yMax]) / 2}]
  lassign [off_macros [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]] bx by
  set name eco_slew_[llength $inserted]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [list $pin] \
    -location [list [um $bx] [um $by]] -buffer_name $name -net_name ${name}_net
  # The cell's full name, with its module's prefix, is its new net's driver's
  set buffer ""
  foreach iterm [[$load_iterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match *$name* [$buffer getName]]} {
    fail "no new buffer drives $pin_name"
  }
  $buffer setPlacementStatus PLACED
  puts [format "Buffered %s from %s (%.1f um away) with %s at %.1f %.1f" $pin_name $driver_name \
    [um [expr {abs($lx - $dx) + abs($ly - $dy)}]] [$buffer getName] [um $bx] [um $by]]
  lappend inserted [$buffer getName]
}

# ============================================================================
# Placement
# ============================================================================

# Every other cell is locked; a resized cell that no longer fits where it
# stood moves to the nearest free sites.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $resized && [$inst getName] ni $inserted} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach name $resized {
  set inst [$block findInst $name]
  lassign [lindex $cell_before($name) 1] x0 y0
  lassign [$inst getLocation] x1 y1
  if {$x0 != $x1 || $y0 != $y1} {
    puts [format "Moved %s by %.2f um" $name [expr {[um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]]
  }
}

# ============================================================================
# Route
# ============================================================================

if {[llength $resized] + [llength $inserted] == 0} {
  puts "$to_stage: nothing resized"
  save_stage $to_stage
  exit
}
eco_route $to_stage
save_stage $to_stage
