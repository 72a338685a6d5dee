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
      if {[llength $fields] != 4} {
        fail "$path: unread line '$line'"
      }
      lassign $fields pin clock early late
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "$path: no latency on '$line'"
      }
      if {[info exists clock_of($mode,$pin)] && $clock_of($mode,$pin) ne $clock} {
        fail "$mode: $pin is on $clock_of($mode,$pin) at one corner and on $clock at $corner"
      }
      set clock_of($mode,$pin) $clock
      set latency($mode,$corner,$pin) [list $early $late]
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
# Summary
# ============================================================================

# The controllers' own registers run on the free-running clock ahead of the
# gate, so they are summarized apart from the tree they feed.
proc group_of {pin clock} {
  if {[regexp {^u_clock_(rd|core)/} $pin]} {
    return "$clock controller"
  }
  return $clock
}

set lines {}
set heading [format "%-8s %-20s %6s" mode clock pins]
foreach corner $corners {
  append heading [format "  %-12s %6s %6s %6s %6s" $corner min max mean spread]
}
lappend lines "Late rising arrival at the clock pins (ns), from the clock port"
lappend lines $heading

foreach mode $modes {
  array unset members
  foreach pin $pins($mode) {
    lappend members([group_of $pin $clock_of($mode,$pin)]) $pin
  }
  foreach group [lsort [array names members]] {
    set line [format "%-8s %-20s %6d" $mode $group [llength $members($group)]]
    foreach corner $corners {
      set values [lsort -real [lmap pin $members($group) {lindex $latency($mode,$corner,$pin) 1}]]
      set low  [lindex $values 0]
      set high [lindex $values end]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      append line [format "  %-12s %6.3f %6.3f %6.3f %6.3f" "" $low $high $mean [expr {$high - $low}]]
    }
    lappend lines $line
  }
  lappend lines "$mode: $tied($mode,[lindex $corners 0]) tied port-1 SRAM clock pins left out"
}

set channel [open $report_dir/clock_latency_summary.txt w]
foreach line $lines {
  puts $line
  puts $channel $line
}
close $channel
