# ----------------------------------------------------------------------------
# insertion_report.tcl  Clock insertion delay and skew per domain
# ----------------------------------------------------------------------------

# One session per mode and corner:
#   REPORT_DB=... REPORT_MODE=func REPORT_CORNER=ss REPORT_SPEF=... REPORT_FILE=...
#   openroad -no_init -exit scripts/insertion_report.tcl
# Without REPORT_SPEF, placement parasitics are estimated and named so.
# The table over all sessions:
#   tclsh scripts/insertion_report.tcl table REPORT_DIR TABLE.tsv "MODES" "CORNERS"

proc fail {message} {
  puts "FAIL insertion delay: $message"
  exit 1
}

# ============================================================================
# Domains and limits
# ============================================================================

set corner_names {
  ss  ss_100C_1v60
  ff  ff_n40C_1v95
}

# Rows of each mode: domain, the clock that feeds it, what the row holds,
# and the controller pins that its tree hangs behind, from the port on.
# A tree row holds every register and SRAM clock pin behind the last of
# those pins. A controller row holds the registers that the port reaches
# ahead of the gate: they run on the free-running clock and meet the tree
# only at the gate, so they are kept out of the tree's skew.
set rd_gate   {u_clock_rd/u_gate/u_cell/CLK u_clock_rd/u_mux/u_cell/A0}
set core_gate {u_clock_core/u_gate/u_cell/CLK u_clock_core/u_mux/u_cell/A0}
set rd_scan   {u_clock_rd/u_mux/u_cell/A1}
set core_scan {u_clock_core/u_mux/u_cell/A1}
set ring_func {u_clock_ring/u_cell/A0}
set ring_scan {u_clock_ring/u_cell/A1}

set mode_rows [dict create \
  func [list \
    [list clk_rd    clk_rd    tree        $rd_gate] \
    [list clk_core  clk_core  tree        $core_gate] \
    [list clk_ring  clk_ring  tree        $ring_func] \
    [list clk_rd    clk_rd    controller  {}] \
    [list clk_core  clk_core  controller  {}]] \
  shift [list \
    [list clk_rd    scan_clk  tree        $rd_scan] \
    [list clk_core  scan_clk  tree        $core_scan] \
    [list clk_ring  scan_clk  tree        $ring_scan] \
    [list all       scan_clk  tree        {}] \
    [list clk_rd    clk_rd    controller  {}] \
    [list clk_core  clk_core  controller  {}]] \
  capture [list \
    [list clk_rd    clk_rd    tree        $rd_gate] \
    [list clk_core  clk_core  tree        $core_gate] \
    [list clk_ring  scan_clk  tree        $ring_scan] \
    [list clk_rd    clk_rd    controller  {}] \
    [list clk_core  clk_core  controller  {}]]]

# The row "all" in shift is every tree on scan_clk together. Its members
# are held to their own caps, so it is held to the largest of them and to
# the scan_clk skew limit.
set insertion_cap {clk_rd 3.2  clk_core 3.2  clk_ring 4.0  all 4.0}
set skew_limit    {clk_rd 0.6  clk_core 0.6  clk_ring 0.8  scan_clk 0.8}

proc row_key {row} {
  lassign $row domain clock sinks
  return "$domain $clock $sinks"
}

proc row_limits {row} {
  lassign $row domain clock sinks
  return [list [dict get $::insertion_cap $domain] [dict get $::skew_limit $clock]]
}

# ============================================================================
# Table over all sessions
# ============================================================================

set report_columns {domain clock sinks through pins min_ns max_ns mean_ns skew_ns cap_ns skew_limit_ns}
set report_keys    {mode corner database parasitics columns}

# Each session's report must hold every key line, the column line, one row
# for each of its mode's domains and the end line, and nothing else.
proc read_report {path mode corner} {
  if {![file exists $path]} {
    fail "missing report $path"
  }
  set channel [open $path]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel

  if {[lindex $lines 0] ne "Insertion delay"} {
    fail "$path: no title line"
  }
  if {[lindex $lines end] ne "end"} {
    fail "$path: no end line, the report stops early"
  }
  set values {}
  set rows   {}
  foreach line [lrange $lines 1 end-1] {
    set fields [split $line "\t"]
    set key [lindex $fields 0]
    if {$key in $::report_keys && [llength $fields] == 2 && ![dict exists $values $key]} {
      dict set values $key [lindex $fields 1]
    } elseif {$key eq "row" && [llength $fields] == [llength $::report_columns] + 1} {
      lappend rows [lrange $fields 1 end]
    } else {
      fail "$path: unparsed line '$line'"
    }
  }
  foreach key $::report_keys {
    if {![dict exists $values $key]} {
      fail "$path: no $key line"
    }
  }
  if {[dict get $values mode] ne $mode || [dict get $values corner] ne [dict get $::corner_names $corner]} {
    fail "$path: holds mode [dict get $values mode] at [dict get $values corner], not $mode at $corner"
  }
  if {[dict get $values columns] ne $::report_columns} {
    fail "$path: columns '[dict get $values columns]' differ from '$::report_columns'"
  }

  set found {}
  foreach fields $rows {
    lassign $fields domain clock sinks through pins low high mean skew cap limit
    set key "$domain $clock $sinks"
    if {[dict exists $found $key]} {
      fail "$path: two rows for $key"
    }
    if {![string is integer -strict $pins] || $pins <= 0} {
      fail "$path: $key has $pins pins"
    }
    foreach value [list $low $high $mean $skew $cap $limit] {
      if {![string is double -strict $value]} {
        fail "$path: $key has '$value' for a figure"
      }
    }
    if {abs($high - $low - $skew) > 0.0015 || $mean < $low - 0.0005 || $mean > $high + 0.0005} {
      fail "$path: $key has min $low, max $high, mean $mean and skew $skew, which do not agree"
    }
    dict set found $key $fields
  }

  set ordered {}
  foreach row [dict get $::mode_rows $mode] {
    set key [row_key $row]
    if {![dict exists $found $key]} {
      fail "$path: no row for $key"
    }
    lassign [row_limits $row] cap limit
    set fields [dict get $found $key]
    if {[lindex $fields 9] != $cap || [lindex $fields 10] != $limit} {
      fail "$path: $key is held to [lindex $fields 9] and [lindex $fields 10] ns, not $cap and $limit ns"
    }
    lappend ordered $fields
    dict unset found $key
  }
  if {[dict size $found]} {
    fail "$path: rows for no domain of $mode: [join [dict keys $found] {, }]"
  }
  return [list [dict get $values database] [dict get $values parasitics] $ordered]
}

proc write_table {report_dir table modes corners} {
  if {![llength $modes] || ![llength $corners]} {
    fail "no modes or corners given"
  }
  set header [list mode corner domain clock sinks through pins min_ns max_ns mean_ns skew_ns cap_ns skew_limit_ns result database parasitics]
  set tsv [list [join $header "\t"]]
  set text {}
  lappend text [format "%-8s %-13s %-9s %-9s %-11s %6s %7s %7s %7s %7s %5s %5s  %-6s %s" \
    mode corner domain clock sinks pins min max mean skew cap limit result parasitics]
  set misses {}

  foreach mode $modes {
    if {![dict exists $::mode_rows $mode]} {
      fail "unknown mode $mode"
    }
    foreach corner $corners {
      if {![dict exists $::corner_names $corner]} {
        fail "unknown corner $corner"
      }
      set path $report_dir/insertion_${mode}_$corner.rpt
      lassign [read_report $path $mode $corner] database parasitics rows
      foreach fields $rows {
        lassign $fields domain clock sinks through pins low high mean skew cap limit
        set result met
        if {$high > $cap || $skew > $limit} {
          set result over
          lappend misses "$mode $corner $domain on $clock ($sinks): max $high ns against $cap ns, skew $skew ns against $limit ns"
        }
        set full [dict get $::corner_names $corner]
        lappend tsv [join [list $mode $full $domain $clock $sinks $through $pins $low $high $mean $skew $cap $limit $result $database $parasitics] "\t"]
        lappend text [format "%-8s %-13s %-9s %-9s %-11s %6d %7.3f %7.3f %7.3f %7.3f %5.1f %5.1f  %-6s %s" \
          $mode $full $domain $clock $sinks $pins $low $high $mean $skew $cap $limit $result [file tail $parasitics]]
      }
    }
  }

  set databases [lsort -unique [lmap line [lrange $tsv 1 end] {lindex [split $line "\t"] 14}]]
  lappend text "Arrivals in ns, late rising edge, from the clock edge at the input of the constraints' driving cell on the clock port; database [join $databases {, }]"

  file mkdir [file dirname $table]
  set channel [open $table w]
  puts $channel [join $tsv "\n"]
  close $channel
  set channel [open [file rootname $table].txt w]
  puts $channel [join $text "\n"]
  close $channel
  puts [join $text "\n"]

  foreach miss $misses {
    puts "FAIL insertion delay: $miss"
  }
  if {[llength $misses]} {
    exit 1
  }
  puts "Insertion delay: [expr {[llength $tsv] - 1}] rows within their caps and skew limits, in $table"
}

if {[lindex $argv 0] eq "table"} {
  if {[llength $argv] != 5} {
    fail "usage: tclsh insertion_report.tcl table REPORT_DIR TABLE.tsv MODES CORNERS"
  }
  lassign $argv command report_dir table modes corners
  write_table $report_dir $table $modes $corners
  exit 0
}

# ============================================================================
# Session
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {REPORT_DB REPORT_MODE REPORT_CORNER REPORT_FILE} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set database    $::env(REPORT_DB)
set mode        $::env(REPORT_MODE)
set corner      $::env(REPORT_CORNER)
set report_file $::env(REPORT_FILE)
set sdc         [file join [file dirname [info script]] .. sdc aizawl_msd_$mode.sdc]
set views       [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/kit"}]

set cell_views {
  ss  sky130_fd_sc_hd__ss_100C_1v60.lib
  ff  sky130_fd_sc_hd__ff_n40C_1v95.lib
}
if {![dict exists $cell_views $corner]} {
  fail "unknown corner $corner"
}
if {![dict exists $mode_rows $mode]} {
  fail "unknown mode $mode"
}
set parasitics "placement estimate"
if {[info exists ::env(REPORT_SPEF)]} {
  set parasitics $::env(REPORT_SPEF)
}
foreach file [list $database $sdc $views/[dict get $cell_views $corner] $views/${sram_master}_TT_1p8V_25C.lib] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
if {$parasitics ne "placement estimate" && ![file exists $parasitics]} {
  fail "missing $parasitics"
}
file delete $report_file

# ============================================================================
# Design
# ============================================================================

set_thread_count 1
read_liberty $views/[dict get $cell_views $corner]
read_liberty $views/${sram_master}_TT_1p8V_25C.lib
read_db $database
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

set clock_tree_built 1
tee -variable sdc_log "read_sdc $sdc"
if {[regexp {WARNING|ERROR} $sdc_log]} {
  fail "constraints in $sdc name objects that do not exist"
}
if {$parasitics eq "placement estimate"} {
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}

# ============================================================================
# Clock sinks by structure
# ============================================================================

# Each row is traced from its clock port through buffers and inverters,
# without asking the timer, so that a pin left unclocked by the constraints
# still belongs to its row. A trace stops at a controller's gate or mux
# input and goes on behind it only where the row names that pin. A cell
# whose output drives nothing is a balancing load of the tree builder and
# ends its branch.
proc trace {net} {
  set sinks {}
  set stops {}
  set nets  {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell   [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set next   {}
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set net_out [get_nets -quiet -of_objects $output]
        if {$net_out ni {"" NULL}} {
          lappend next $net_out
        }
      }
      if {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s[0-9]+)_[0-9]+$} $master]} {
        lappend pending {*}$next
      } elseif {[regexp {__(sdlclkp|mux2)_[0-9]+$} $master]} {
        lappend stops [get_full_name $pin]
      } elseif {[get_property $pin is_register_clock]} {
        lappend sinks $pin
      } elseif {[llength $next]} {
        fail "$::mode: clock net [get_full_name $net] reaches [get_full_name $pin], neither a buffer nor a clock pin"
      }
    }
  }
  return [list $sinks $stops $nets]
}

proc output_net {pin_name} {
  set cell [get_cells -of_objects [get_pins $pin_name]]
  return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

# Port 1 of every SRAM is tied off, with its clock pin on a tie cell, so it
# is the one register pin that no tree reaches
proc tied_sram_clock {pin} {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne $::sram_master} {
    return 0
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[regexp {__conb_[0-9]+$} [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

set row_sinks {}
set clock_nets {}
array set counted {}
array set stop_pins {}
foreach row [dict get $mode_rows $mode] {
  lassign $row domain clock sinks gates
  set key [row_key $row]
  if {$domain eq "all"} {
    continue
  }

  # Port to the last controller pin, then the tree behind it
  lassign [trace [get_nets $clock]] reached stops nets
  lappend clock_nets {*}$nets
  foreach stop $stops {
    set stop_pins($stop) 1
  }
  foreach gate $gates {
    if {$gate ni $stops} {
      fail "$mode $key: the trace from port $clock does not reach $gate"
    }
    lassign [trace [output_net $gate]] reached stops nets
    lappend clock_nets {*}$nets
    foreach stop $stops {
      set stop_pins($stop) 1
    }
  }
  if {![llength $reached]} {
    fail "$mode $key reaches no clock pin"
  }

  foreach pin $reached {
    set name [get_full_name $pin]
    set clocks [lmap pin_clock [get_property $pin clocks] {get_full_name $pin_clock}]
    if {$clocks ne [list $clock]} {
      fail "$mode $key: $name is clocked by '[join $clocks { }]', not by $clock alone"
    }
    if {[info exists counted($name)]} {
      fail "$mode $key: $name is also in row $counted($name)"
    }
    set counted($name) $key
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      fail "$mode $key: no arrival at $name"
    }
    dict lappend row_sinks $key $arrival
  }
}

# Every register and SRAM clock pin belongs to one row
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {![info exists counted($name)] && ![info exists stop_pins($name)] && ![tied_sram_clock $pin]} {
    fail "$mode: $name is reached from no clock port"
  }
}

# Extracted parasitics must cover every clock net that was traced
if {$parasitics ne "placement estimate"} {
  tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
  set traced_nets [lsort -unique [lmap net $clock_nets {get_full_name $net}]]
  foreach line [split $annotation "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $line]} {
      continue
    }
    set pin [get_pins -quiet $line]
    if {$pin eq ""} {
      set pin [get_ports -quiet $line]
    }
    if {$pin eq ""} {
      fail "unparsed line from report_parasitic_annotation: $line"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [get_full_name $net] in $traced_nets} {
      fail "clock net [get_full_name $net] has no parasitics in $parasitics"
    }
  }
}

# ============================================================================
# Report
# ============================================================================

# Arrivals are the late rising edge at each pin with the constraints'
# derates, from the clock edge at the input of the driving cell that the
# constraints put on the port. Skew is the spread of those arrivals in one
# row.
set lines [list "Insertion delay" \
  "mode\t$mode" \
  "corner\t[dict get $corner_names $corner]" \
  "database\t$database" \
  "parasitics\t$parasitics" \
  "columns\t$report_columns"]

foreach row [dict get $mode_rows $mode] {
  lassign $row domain clock sinks gates
  set key [row_key $row]
  if {$domain eq "all"} {
    set arrivals {}
    foreach other [dict get $mode_rows $mode] {
      if {[lindex $other 1] eq $clock && [lindex $other 2] eq "tree" && [lindex $other 0] ne "all"} {
        lappend arrivals {*}[dict get $row_sinks [row_key $other]]
      }
    }
    set through "every tree"
  } else {
    set arrivals [dict get $row_sinks $key]
    set through [expr {[llength $gates] ? [join [lmap gate $gates {regsub {/u_cell/[A-Z0-9]+$} $gate {}}] " "] : "port"}]
  }
  set arrivals [lsort -real $arrivals]
  set low  [lindex $arrivals 0]
  set high [lindex $arrivals end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lassign [row_limits $row] cap limit
  lappend lines [join [list row $domain $clock $sinks $through [llength $arrivals] \
    [format %.3f $low] [format %.3f $high] [format %.3f $mean] [format %.3f [expr {$high - $low}]] $cap $limit] "\t"]
}
lappend lines end

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
