# ----------------------------------------------------------------------------
# eco1_eco.tcl  Functional ECO 1: repairs on the routed database
# ----------------------------------------------------------------------------

# Release 1.0's ECO stage (flow/eco.tcl) routes the whole design globally,
# estimates on those routes and repairs in the router's incremental mode.
# On ECO 1's routed database that global route read 49 wired nets as open
# and repair_design stopped on one of them (RSZ-0074, run 11). Repairing
# on the extraction alone and then routing the changes in incremental
# mode did not serve either: the incremental router spent over 20 minutes
# in its maze stage around the merger, and in a trial the detailed route
# then had 32,475 markers by 80% of its first pass.
#
# So this stage repairs on the extracted parasitics alone (resizing and
# buffering on the route stage's SPEF; nets that the repairs create fall
# back to the wire load model, EST-0027) and removes the wires of the nets
# it changes; eco1_reroute.tcl then routes the whole design globally, where
# the router keeps the wired nets and routes the rest around them. Locking,
# the wires that are removed and the trunk nets are release 1.0's ECO
# stage's.
source $::env(FLOW_DIR)/common.tcl

set from $::env(ECO_FROM)
load_stage $from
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
foreach corner {ss ff} {
  set spef $pnr_dir/${from}_$corner.spef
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
# Cells and nets before the repairs
# ============================================================================

array set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins_before([$net getName]) [net_pins $net]
  }
}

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
# Clock leaves
# ============================================================================

# Leaves listed by eco1_clock_leaves.txt (eco1_clock_leaves.tcl, at the
# typical corner on nominal extraction) become clkinv_16 ahead of the
# repairs, so that these time the new clock arrivals.
set leaf_file $pnr_dir/eco1_clock_leaves.txt
if {![file exists $leaf_file]} {
  fail "no list of clock leaves at $leaf_file"
}
set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set channel [open $leaf_file]
set resized_leaves 0
foreach line [split [string trim [read $channel]] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\S+) (\S+) ([0-9.]+) (\S+)$} $line -> name master slew pin]} {
    fail "unread line in $leaf_file: $line"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "no clock leaf $name"
  }
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__clkinv_8"} {
    fail "clock leaf $name is a [[$inst getMaster] getName], not a clkinv_8"
  }
  $inst swapMaster $leaf_master
  $inst setPlacementStatus PLACED
  puts "Clock leaf $name: clkinv_16 ($slew ns at $pin)"
  incr resized_leaves
}
close $channel
puts "Clock leaves made clkinv_16: $resized_leaves"

# ============================================================================
# Repair
# ============================================================================

# Repair of slew and capacitance, then setup, then hold, on the extracted
# parasitics. With 10% slew margin, two pins stayed over the limit in
# sign-off's extraction (0.783 ns and 0.751 ns against 0.75 ns, run 8), so
# the margins are 25%. Nets that the repairs create or reroute are timed
# on the wire load model until they are extracted; release 1.0's ECO round
# ended within 50 ps of sign-off, so the setup margin is twice that. The
# hold margin covers the same change at the fast corner.
set setup_margin 0.10
set hold_margin  0.03
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 25 -cap_margin 25
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
puts [format "After repair on extracted parasitics at ss: setup WNS %.3f ns, %d pins over the slew limit; hold WNS at ff %.3f ns" \
  [setup_wns] [slew_count] [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]]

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
set marker_file $pnr_dir/$::env(ECO_MARKERS)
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

# A second router session breaks the trunk-rule nets that it reads back:
# in the first routed run 15 of them came out in two to seven pieces
# (parasitics and LVS saw the opens) with 45 minimum-area markers. On that
# run's routed database, a trial that destroyed the 54 trunk wires before
# the second session left every clock net whole in extraction. So whenever
# this stage reroutes, the trunk nets are routed afresh too.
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
# The route stage (eco1_reroute.tcl) routes the nets left without wires
write_db $pnr_dir/$::env(ECO_TO).odb
puts "Saved $pnr_dir/$::env(ECO_TO).odb"
