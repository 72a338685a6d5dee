# ----------------------------------------------------------------------------
# eco1_reroute.tcl  Functional ECO 1: routing of the repaired database
# ----------------------------------------------------------------------------

# The repair stage (eco1_eco.tcl) left the nets that it changed, and the
# trunk-rule nets, without wires. The whole design is routed globally with
# the route stage's adjustments; the router keeps the wired nets' routes
# and routes the rest around them. Around the merger that leaves overflow
# of one or two tracks in about 500 global cells (489 after the first
# repair), which the route stage's own global route, with every net free,
# did not have; since the wired nets' usage is their real wiring, the
# route goes on with that overflow and the detailed router settles it.
# Detailed route, pins without access, antenna rounds and notches at SRAM
# pins are release 1.0's ECO stage's.
source $::env(FLOW_DIR)/common.tcl

load_stage $::env(ECO_FROM)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.00
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $pnr_dir/congestion_eco.rpt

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
# and the make rule runs it once more, when the wires of the listed pins'
# nets are destroyed before the route.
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
