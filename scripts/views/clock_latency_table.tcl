# ----------------------------------------------------------------------------
# clock_latency_table.tcl  Latency table and summary over modes and corners
# ----------------------------------------------------------------------------

# tclsh clock_latency_table.tcl REPORT_DIR "MODES" "CORNERS"
# reads REPORT_DIR/latency/MODE/CORNER.tsv from clock_latency.tcl.

proc fail {message} {
  puts "FAIL clock latency: $message"
  exit 1
}

lassign $argv report_dir modes corners
if {![llength $modes] || ![llength $corners]} {
  fail "no modes or corners given"
}

# ============================================================================
# Per-session tables
# ============================================================================

foreach mode $modes {
  foreach corner $corners {
    set path $report_dir/latency/$mode/$corner.tsv
    if {![file exists $path]} {
      fail "missing $path"
    }
    set channel [open $path]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel

    set count 0
    foreach line $lines {
      set fields [split $line "\t"]
      if {[lindex $fields 0] eq "# tied"} {
        set tied($mode,$corner) [lindex $fields 1]
        continue
      }
      if {[llength $fields] != 6} {
        fail "$path: unread line '$line'"
      }
      lassign $fields pin clock early late driven_early driven_late
      foreach value [list $early $late $driven_early $driven_late] {
        if {![string is double -strict $value]} {
          fail "$path: no latency on '$line'"
        }
      }
      if {[info exists clock_of($mode,$pin)] && $clock_of($mode,$pin) ne $clock} {
        fail "$mode: $pin is on $clock_of($mode,$pin) at one corner and on $clock at $corner"
      }
      set clock_of($mode,$pin) $clock
      set latency($mode,$corner,$pin) [list $early $late]
      set driven($mode,$corner,$pin) [list $driven_early $driven_late]
      incr count
    }
    if {!$count} {
      fail "$path lists no pin"
    }
    if {![info exists tied($mode,$corner)]} {
      fail "$path has no count of tied pins"
    }
    set pin_count($mode,$corner) $count
  }
}

# Every corner of a mode must time the same pins
foreach mode $modes {
  set pins($mode) [lsort [lmap key [array names clock_of $mode,*] {string range $key [string length $mode,] end}]]
  foreach corner $corners {
    if {$pin_count($mode,$corner) != [llength $pins($mode)]} {
      fail "$mode: $corner times $pin_count($mode,$corner) of [llength $pins($mode)] clock pins"
    }
  }
}

# ============================================================================
# Table
# ============================================================================

set header [list pin mode clock]
foreach corner $corners {
  lappend header ${corner}_early_ns ${corner}_late_ns
}

set channel [open $report_dir/clock_latency.tsv w]
puts $channel [join $header "\t"]
foreach mode $modes {
  foreach pin $pins($mode) {
    set row [list $pin $mode $clock_of($mode,$pin)]
    foreach corner $corners {
      lappend row {*}$latency($mode,$corner,$pin)
    }
    puts $channel [join $row "\t"]
  }
}
close $channel

# ============================================================================
# Latency per clock pin of the block
# ============================================================================

# The controllers' own registers run on the free-running clock ahead of the
# gate and meet the tree only there, so they are summarized apart from the
# tree that their clock pin feeds.
proc sinks_of {pin} {
  if {[regexp {^u_clock_(rd|core)/} $pin]} {
    return controller
  }
  return tree
}

proc spread {values} {
  set values [lsort -real $values]
  set low  [lindex $values 0]
  set high [lindex $values end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $high $mean]
}

set port_header [list mode corner clock_pin sinks pins early_min_ns late_min_ns late_max_ns late_mean_ns \
  driven_late_max_ns driven_late_mean_ns]
set port_rows [list [join $port_header "\t"]]
set lines {}
lappend lines "Clock latency per clock pin of the block (ns): rising edge, late unless named early"
lappend lines "From the pin, and, as driven, from the input of the constraints' driving cell on the pin"
lappend lines [format "%-8s %-13s %-9s %-10s %6s %7s %7s %7s %7s   %7s %7s" \
  mode corner pin sinks pins "early" min max mean "driven" mean]

foreach mode $modes {
  array unset members
  foreach pin $pins($mode) {
    lappend members([list $clock_of($mode,$pin) [sinks_of $pin]]) $pin
  }
  foreach corner $corners {
    foreach group [lsort [array names members]] {
      lassign $group clock sinks
      set names $members($group)
      set early_low [lindex [spread [lmap pin $names {lindex $latency($mode,$corner,$pin) 0}]] 0]
      lassign [spread [lmap pin $names {lindex $latency($mode,$corner,$pin) 1}]] low high mean
      lassign [spread [lmap pin $names {lindex $driven($mode,$corner,$pin) 1}]] driven_low driven_high driven_mean
      lappend port_rows [join [list $mode $corner $clock $sinks [llength $names] \
        [format %.3f $early_low] [format %.3f $low] [format %.3f $high] [format %.3f $mean] \
        [format %.3f $driven_high] [format %.3f $driven_mean]] "\t"]
      lappend lines [format "%-8s %-13s %-9s %-10s %6d %7.3f %7.3f %7.3f %7.3f   %7.3f %7.3f" \
        $mode $corner $clock $sinks [llength $names] $early_low $low $high $mean $driven_high $driven_mean]
    }
  }
  lappend lines "$mode: $tied($mode,[lindex $corners 0]) tied port-1 SRAM clock pins left out"
}

set channel [open $report_dir/clock_latency_ports.tsv w]
puts $channel [join $port_rows "\n"]
close $channel

set channel [open $report_dir/clock_latency_summary.txt w]
foreach line $lines {
  puts $line
  puts $channel $line
}
close $channel
