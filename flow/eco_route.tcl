# ----------------------------------------------------------------------------
# eco_route.tcl  Routing of a sizing stage's changes on a routed database
# ----------------------------------------------------------------------------
#
# Sourced by eco_size.tcl. The caller records, before its edits,
#   ::pins_before(net)  the net's pins (net_pins)
#   ::cell_before(inst) the cell's master, location and orientation
# and then calls eco_route with the stage's name. The steps are those of the
# ECO stage (eco.tcl), which keeps its own copy so that its stamp and its
# result stay those of the runs that made them.

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

proc record_before {} {
  array unset ::pins_before
  array unset ::cell_before
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      set ::pins_before([$net getName]) [net_pins $net]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set ::cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

# Nets whose pins changed, or whose cells changed master, place or
# orientation
proc changed_nets {} {
  array set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[info exists ::cell_before($name)] && $::cell_before($name) eq \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        set touched([[$iterm getNet] getName]) 1
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![info exists ::pins_before($name)] || $::pins_before($name) ne [net_pins $net]} {
      set touched($name) 1
    }
  }
  return [lsort [array names touched]]
}

proc pin_net {pin} {
  set slash [string last / $pin]
  set inst  [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    fail "no cell for pin $pin"
  }
  return [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
}

# The router can stop with DRT-1231 on a pin of a net that the stage did
# not touch (see eco.tcl). The stage lists such pins in a file of its own
# and stops; the make rule runs it again, when the listed pins' nets are
# routed afresh.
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

proc eco_route {stage} {
  global pnr_dir
  set block [ord::get_db_block]

  # The router keeps no state between sessions, and its incremental mode
  # crashes on a net that it has not routed itself, so the whole design is
  # routed globally first, with the global route stage's adjustments.
  set_global_routing_layer_adjustment met1 0.45
  set_global_routing_layer_adjustment met2 0.25
  set_global_routing_layer_adjustment met3 0.10
  set_global_routing_layer_adjustment met4 0.00
  global_route -congestion_iterations 50 -congestion_report_file $pnr_dir/congestion_${stage}_start.rpt
  global_route -start_incremental

  set ::no_access_file $pnr_dir/${stage}_no_access.txt
  set nets [changed_nets]
  if {[file exists $::no_access_file]} {
    set channel [open $::no_access_file]
    foreach pin [split [string trim [read $channel]] "\n"] {
      set net [pin_net $pin]
      lappend nets [$net getName]
      puts "No access point at $pin last time: net [$net getName] is routed again"
    }
    close $channel
  }
  set rerouted 0
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "Rerouting $rerouted nets"

  # A second router session breaks the trunk-rule nets that it reads back
  # (see eco.tcl), so they are routed afresh whenever the stage routes.
  set trunk_nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr trunk_nets
    }
  }
  puts "Routing $trunk_nets trunk-rule nets afresh"
  global_route -end_incremental -congestion_report_file $pnr_dir/congestion_${stage}.rpt

  set ::route_args [list \
    -output_drc  $pnr_dir/${stage}_drc.rpt \
    -output_maze $pnr_dir/${stage}_maze.log \
    -verbose     1]
  route_changes

  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas -ratio_margin 10
    route_changes
    incr rounds
  }
  check_antennas -report_file $pnr_dir/${stage}_antennas.rpt
  set violations [detailed_route_num_drvs]
  puts "$stage route: $violations violations"
  if {$violations > 0 && [patch_notches $pnr_dir/${stage}_drc.rpt] < $violations} {
    fail "$stage: route violations left that are not notches at SRAM pins"
  }
}

# ============================================================================
# Notches at SRAM pins
# ============================================================================

# Where an SRAM pin stub lies off the met4 track, the router can leave a
# notch between the pin's end and its jog to the track that it marks as met4
# spacing on that one net and cannot clear (see eco.tcl). A met4 patch of
# the net over the marker closes the notch. Only a single-net marker no
# wider than the pin and inside its x span gets one; patch_notches returns
# the number of patches.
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

proc patch_notches {drc_report} {
  set block [ord::get_db_block]
  set patched 0
  array set patch_seen {}
  set channel [open $drc_report]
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
  return $patched
}
