# ----------------------------------------------------------------------------
# clock_drivers.tcl  Mode constraints read without clock port drivers
# ----------------------------------------------------------------------------

# The constraints put the specification's driving cell on every clock port.
# A timing model, and a latency handed to the top, start at the pin, where
# the top's own tree drives it, so these sessions read the constraints with
# the clock ports left undriven. The held-back calls can be applied later.
set held_drivers {}

proc clock_source_names {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

proc set_driving_cell_except_clocks {args} {
  set clock_ports [clock_source_names]
  set clocked {}
  set others  {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] in $clock_ports} {
      lappend clocked $port
    } else {
      lappend others $port
    }
  }
  if {[llength $clocked]} {
    lappend ::held_drivers [lreplace $args end end $clocked]
  }
  if {[llength $others]} {
    set call [linsert [lreplace $args end end $others] 0 sta::set_driving_cell]
    eval $call
  }
}

proc read_mode_without_clock_drivers {mode} {
  set ::held_drivers {}
  interp alias {} ::set_driving_cell {} ::set_driving_cell_except_clocks
  read_mode $mode
  interp alias {} ::set_driving_cell {} ::sta::set_driving_cell

  set held {}
  foreach call $::held_drivers {
    lappend held {*}[lmap port [lindex $call end] {get_full_name $port}]
  }
  if {![llength $held]} {
    fail "the $mode constraints put no driving cell on a clock port, so none was held back"
  }
  puts "Driving cell held back from clock ports: [join [lsort -unique $held] {, }]"
}

proc apply_held_clock_drivers {} {
  foreach call $::held_drivers {
    set call [linsert $call 0 sta::set_driving_cell]
    eval $call
  }
}
