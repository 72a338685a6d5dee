# ----------------------------------------------------------------------------
# sdc.tcl  Constraints of one mode as read on the final database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

proc fail {message} {
  puts "FAIL sdc view: $message"
  exit 1
}

set mode $::env(VIEW_MODE)
set ss   ss_100C_1v60
set ff   ff_n40C_1v95
if {[info exists ::env(VIEW_SDC_DIR)]} {
  set sdc_dir [file normalize $::env(VIEW_SDC_DIR)]
}

# ============================================================================
# Reasons from the source
# ============================================================================

# write_sdc keeps no comments. Each exception is therefore read with its
# reason as -comment, which write_sdc keeps: the comment lines above it in
# its paragraph, and the comment at the end of its own line. Case values and
# disabled arcs take no -comment, so their reasons are kept by object and
# written as comment lines above them. The constraints are read in a
# session that keeps its output, so a constraint without a reason is
# listed and fails once they are all read.
array set source_lines {}
set unexplained {}

proc source_reason {frame} {
  # read_sdc runs the mode file's own lines one by one, and keeps the file
  # and line apart from Tcl's frames
  if {[dict get $frame type] eq "source"} {
    set file [dict get $frame file]
    set line [dict get $frame line]
  } else {
    set file [info script]
    set line $::sta::include_line
  }
  if {![info exists ::source_lines($file)]} {
    set channel [open $file]
    set ::source_lines($file) [split [read $channel] "\n"]
    close $channel
  }
  set lines $::source_lines($file)

  set trailing ""
  regexp {;#\s*(.*\S)\s*$} [lindex $lines [expr {$line - 1}]] match trailing

  set block {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    if {$text eq ""} {
      break
    }
    if {[string index $text 0] eq "#"} {
      set block [linsert $block 0 [string trim [string range $text 1 end]]]
    } elseif {[llength $block]} {
      break
    }
  }
  set block [join $block " "]

  if {$trailing ne "" && $block ne ""} {
    return "[string toupper $trailing 0 0]. $block"
  }
  if {$trailing eq "" && $block eq ""} {
    lappend ::unexplained "[file tail $file] line $line"
  }
  return "$trailing$block"
}

proc exception_with_reason {command args} {
  set reason [source_reason [info frame -1]]
  set call [linsert $args 0 sta::$command -comment $reason]
  eval $call
}

set object_reasons {}

proc case_with_reason {args} {
  set reason [source_reason [info frame -1]]
  foreach object [lindex $args end] {
    dict set ::object_reasons "set_case_analysis [get_full_name $object]" $reason
  }
  set call [linsert $args 0 sta::set_case_analysis]
  eval $call
}

proc disable_with_reason {args} {
  set reason [source_reason [info frame -1]]
  set from [expr {[set index [lsearch -exact $args -from]] >= 0 ? [lindex $args $index+1] : ""}]
  set to   [expr {[set index [lsearch -exact $args -to]] >= 0 ? [lindex $args $index+1] : ""}]
  foreach object [lindex $args end] {
    dict set ::object_reasons "set_disable_timing [get_full_name $object] $from $to" $reason
  }
  set call [linsert $args 0 sta::set_disable_timing]
  eval $call
}

set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups}

# ============================================================================
# Constraints
# ============================================================================

# The port delays take as reference the register nearest the mean clock
# arrival at both sign-off corners, so both are loaded with their own
# parasitics before the constraints are read.
require_files $final_db [corner_spef $ss] [corner_spef $ff]
read_libraries
read_db $final_db
read_spef -corner ss [corner_spef $ss]
read_spef -corner ff [corner_spef $ff]

foreach command $exception_commands {
  interp alias {} ::$command {} ::exception_with_reason $command
}
interp alias {} ::set_case_analysis {} ::case_with_reason
interp alias {} ::set_disable_timing {} ::disable_with_reason
read_mode $mode
foreach command [concat $exception_commands set_case_analysis set_disable_timing] {
  interp alias {} ::$command {} ::sta::$command
}
foreach place $unexplained {
  puts "FAIL sdc view: $place has no reason beside it"
}
if {[llength $unexplained]} {
  exit 1
}

set written $output_dir/aizawl_msd_$mode.sdc.part
write_sdc -no_timestamp $written

# ============================================================================
# Written file with its reasons
# ============================================================================

set input [open $written]
set body  [split [string trimright [read $input] "\n"] "\n"]
close $input
file delete $written

# A command of write_sdc runs on over lines ending in a backslash
set commands {}
set pending  ""
foreach line $body {
  append pending $line "\n"
  if {[string index $line end] ne "\\"} {
    lappend commands [string trimright $pending "\n"]
    set pending ""
  }
}

set lines {}
set exceptions 0
set annotated  0
foreach command $commands {
  set name [lindex [split $command] 0]
  if {$name in $exception_commands} {
    if {![regexp {\-comment \{[^\}]+\}} $command]} {
      fail "$mode: written exception without a reason: $command"
    }
    incr exceptions
  } elseif {$name eq "set_case_analysis"} {
    if {![regexp {^set_case_analysis \S+ \[get_(?:ports|pins) \{([^\}]+)\}\]$} $command match object]} {
      fail "$mode: unread line from write_sdc: $command"
    }
    set key "set_case_analysis $object"
  } elseif {$name eq "set_disable_timing"} {
    if {![regexp {^set_disable_timing -from \{(\S+)\} -to \{(\S+)\} \[get_cells \{([^\}]+)\}\]$} $command match from to object]} {
      fail "$mode: unread line from write_sdc: $command"
    }
    set key "set_disable_timing $object $from $to"
  }
  if {$name in {set_case_analysis set_disable_timing}} {
    if {![dict exists $object_reasons $key]} {
      fail "$mode: no reason was read for: $command"
    }
    lappend lines "# [dict get $object_reasons $key]"
    incr annotated
  }
  lappend lines $command
}

set channel [open $output_dir/aizawl_msd_$mode.sdc w]
puts $channel "# Mode $mode, written by write_sdc from [file tail $sdc_dir]/aizawl_msd_$mode.sdc on [file tail $final_db]."
puts $channel "# Each exception carries its reason as -comment. Case values and disabled arcs"
puts $channel "# carry theirs in the comment line above them."
puts $channel [join $lines "\n"]
close $channel
puts "SDC view, mode $mode: $exceptions exceptions with reasons, $annotated case values and disabled arcs with reasons"
