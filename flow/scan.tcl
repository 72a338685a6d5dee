# ----------------------------------------------------------------------------
# scan.tcl  Scan flop replacement and stitching by placement
# ----------------------------------------------------------------------------

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[regexp -- $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ============================================================================
# Replacement
# ============================================================================

proc cell_registers {} {
  set registers {}
  foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![$inst isBlock]} {
      lappend registers $inst
    }
  }
  return $registers
}

# scan_replace skips instances marked dont-touch, which keeps the clock
# controllers' own registers plain.
proc replace_scan_flops {} {
  global scan_excluded
  set kept {}
  foreach inst [cell_registers] {
    if {[matches_any [plain_name $inst] $scan_excluded]} {
      $inst setDoNotTouch 1
      lappend kept $inst
    }
  }

  scan_replace

  foreach inst $kept {
    $inst setDoNotTouch 0
  }
  set plain [lmap inst [cell_registers] {expr {[$inst findITerm SCD] eq "NULL" ? $inst : [continue]}}]
  set unexpected [lmap inst $plain {expr {$inst in $kept ? [continue] : [plain_name $inst]}}]
  if {[llength $unexpected] > 0} {
    fail "registers without a scan equivalent: [lrange $unexpected 0 9]"
  }
  puts "Scan replacement: [llength [cell_registers]] registers, [llength $kept] kept plain"
}

# ============================================================================
# Clock domains
# ============================================================================

# Walks back from a register's clock pin through buffers, inverters and clock
# gates to the controller (or ring mux) that drives it. Returns the domain and
# whether the register takes the falling edge.
proc clock_domain {inst} {
  global scan_domains
  set iterm [$inst findITerm CLK]
  set falling 0
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK_N]
    set falling 1
  }
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set source [$driver getInst]
    foreach {domain controller chains} $scan_domains {
      if {[regexp "^$controller\[./\]" [plain_name $source]]} {
        return [list $domain $falling]
      }
    }
    set master [[$source getMaster] getName]
    if {[regexp {__(clk)?inv} $master]} {
      set falling [expr {!$falling}]
      set iterm [$source findITerm A]
    } elseif {[regexp {__(clk)?buf|__clkdlybuf} $master]} {
      set iterm [$source findITerm A]
    } elseif {[regexp {__s?dlclkp} $master]} {
      set iterm [$source findITerm CLK]
    } else {
      return {}
    }
  }
  return {}
}

# ============================================================================
# Stitching
# ============================================================================

proc inst_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc inst_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc compare_x {a b} {
  return [expr {[inst_x $a] - [inst_x $b]}]
}

# Orders one slice as a U: down its west half and back up its east half, in
# bands of 20 um that alternate direction, so both ends lie at the north.
proc order_slice {insts} {
  set band [dbu 20]
  set insts [lsort -command compare_x $insts]
  set half [expr {[llength $insts] / 2}]
  set ordered {}
  foreach part [list [lrange $insts 0 [expr {$half - 1}]] [lrange $insts $half end]] direction {down up} {
    set keyed {}
    foreach inst $part {
      set row [expr {[inst_y $inst] / $band}]
      set x [inst_x $inst]
      set key_row [expr {$direction eq "down" ? -$row : $row}]
      set key_x [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $key_row $key_x $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

proc connect_scan {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[plain_name $inst]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Drops an instance whose outputs drive nothing, then its fan-in cells that
# are left without loads (scan_out's tie cell and buffer after stitching)
proc remove_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm getIoType] eq "OUTPUT" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
      return
    }
    if {[$iterm getIoType] eq "INPUT"} {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [$net getFirstOutput]
    if {[$net getITermCount] == 1 && [$net getBTermCount] == 0 && $driver ne "NULL"} {
      remove_unloaded [$driver getInst]
    }
  }
}

# scan_out keeps its own net, which the tied driver hands over to a buffer
# on the chain's last register. Moving the port to another net would leave
# the timer's view of the port behind.
proc drive_scan_out {bterm net name} {
  set block  [ord::get_db_block]
  set port   [$bterm getNet]
  set driver [$port getFirstOutput]
  if {$driver ne "NULL"} {
    set old [$driver getInst]
    $driver disconnect
    remove_unloaded $old
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port
  return $buffer
}

# A synchronizer's first stage shifts into its own second stage, so that its
# output, which may be metastable, loads no other register's scan input.
# Each first stage is taken out of its place and put just ahead of the
# register that its output feeds, in whichever chain that one lies.
proc pair_synchronizer_stages {orders} {
  set first_stage {[./]stage_1\y}
  foreach order $orders {
    foreach inst $order {
      set chain_member($inst) 1
    }
  }
  set moves {}
  foreach order $orders {
    foreach inst $order {
      if {![regexp $first_stage [plain_name $inst]]} {
        continue
      }
      set next {}
      foreach iterm [[output_net $inst] getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [info exists chain_member($load)]} {
          lappend next $load
        }
      }
      if {[llength $next] != 1} {
        fail "first stage [plain_name $inst] feeds [llength $next] scan registers, not one second stage"
      }
      lappend moves $inst [lindex $next 0]
    }
  }
  foreach {stage second} $moves {
    set orders [lmap order $orders {
      set at [lsearch -exact $order $stage]
      expr {$at < 0 ? $order : [lreplace $order $at $at]}
    }]
    set orders [lmap order $orders {
      set at [lsearch -exact $order $second]
      expr {$at < 0 ? $order : [linsert $order $at $stage]}
    }]
  }
  return $orders
}

proc stitch_scan_chains {} {
  global scan_domains scan_excluded scan_no_chain_end scan_in_port scan_out_port scan_enable_port
  set block [ord::get_db_block]

  foreach {domain controller chains} $scan_domains {
    set members($domain) {}
  }
  foreach inst [cell_registers] {
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set found [clock_domain $inst]
    if {$found eq {}} {
      fail "no clock domain for scan register [plain_name $inst]"
    }
    lassign $found domain falling
    lappend members($domain) [list $inst $falling]
  }

  set enable [[$block findBTerm $scan_enable_port] getNet]
  set index 0
  foreach {domain controller chains} $scan_domains {
    set insts [lmap entry $members($domain) {lindex $entry 0}]
    set falling_insts [lmap entry $members($domain) {expr {[lindex $entry 1] ? [lindex $entry 0] : [continue]}}]
    set count [llength $insts]
    if {$count < $chains} {
      fail "domain $domain has $count scan registers for $chains chains"
    }

    # Slices of equal count from west to east, one chain each
    set insts [lsort -command compare_x $insts]
    set orders {}
    for {set chain 0} {$chain < $chains} {incr chain} {
      set first [expr {$chain * $count / $chains}]
      set last  [expr {($chain + 1) * $count / $chains - 1}]
      set order [order_slice [lrange $insts $first $last]]

      # Falling-edge registers shift first, then the rising ones
      lappend orders [concat \
        [lmap inst $order {expr {$inst in $falling_insts ? $inst : [continue]}}] \
        [lmap inst $order {expr {$inst in $falling_insts ? [continue] : $inst}}]]
    }
    set orders [pair_synchronizer_stages $orders]

    for {set chain 0} {$chain < $chains} {incr chain} {
      set order [lindex $orders $chain]

      # Move the nearest register that may end a chain to the end, with the
      # first stage that shifts into it
      for {set tail [expr {[llength $order] - 1}]} {$tail >= 0} {incr tail -1} {
        if {![matches_any [plain_name [lindex $order $tail]] $scan_no_chain_end]} {
          break
        }
      }
      if {$tail < 0} {
        fail "chain $index of $domain holds only synchronizer stages"
      }
      set head $tail
      if {$tail > 0 && [regexp {[./]stage_1\y} [plain_name [lindex $order [expr {$tail - 1}]]]]} {
        incr head -1
      }
      set order [concat [lreplace $order $head $tail] [lrange $order $head $tail]]

      set scan_in  [$block findBTerm "$scan_in_port\[$index\]"]
      set scan_out [$block findBTerm "$scan_out_port\[$index\]"]
      if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        fail "missing port $scan_in_port\[$index\] or $scan_out_port\[$index\]"
      }

      set previous [$scan_in getNet]
      foreach inst $order {
        connect_scan $inst SCD $previous
        connect_scan $inst SCE $enable
        set previous [output_net $inst]
      }

      set buffer [drive_scan_out $scan_out $previous "scan_out_buffer_$index"]
      set last [lindex $order end]
      $buffer setLocation [[$last getBBox] xMax] [[$last getBBox] yMin]
      $buffer setPlacementStatus PLACED

      puts [format "Chain %d %-9s %5d registers, ends on %s" \
        $index $domain [llength $order] [plain_name [lindex $order end]]]
      incr index
    }
  }
}
