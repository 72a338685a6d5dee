# ----------------------------------------------------------------------------
# clock_latency.tcl  Clock latency at every register pin, one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_drivers.tcl]

proc fail {message} {
  puts "FAIL clock latency: $message"
  exit 1
}

set corner  $::env(VIEW_CORNER)
set mode    $::env(VIEW_MODE)
set table   $::env(LATENCY_TABLE)

load_corner $corner
set spef [corner_spef $corner]
require_files $spef
read_spef $spef
check_parasitics

# The top's tree drives each clock pin, so the latency it balances starts at
# the pin. The latency with the constraints' driving cell on the pin, as the
# insertion report and sign-off see it, follows once that cell is applied.
read_mode_without_clock_drivers $mode

# ============================================================================
# Clock pins
# ============================================================================

# Port 1 of every SRAM is tied off, with its clock pin on a tie cell. Those
# pins are counted and left out; any other pin without a clock fails.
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

set clock_pins [all_registers -clock_pins]
if {![llength $clock_pins]} {
  fail "no register clock pins in $final_db"
}

# Every register in the design samples on the rising edge, so the rising
# arrival at its pin is its latency from the clock pin, derates included
proc arrivals {pin} {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach arrival [list $late $early] {
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      fail "$::mode $::corner: no clock arrival at [get_full_name $pin]"
    }
  }
  return [list $early $late]
}

set timed {}
set tied 0
foreach pin $clock_pins {
  set name [get_full_name $pin]
  if {[tied_sram_clock $pin]} {
    incr tied
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
  if {![llength $clocks]} {
    fail "$mode $corner: no clock reaches $name"
  }
  if {[llength $clocks] > 1} {
    fail "$mode $corner: $name has [llength $clocks] clocks ([join $clocks {, }]), not one"
  }
  lappend timed [list $pin $name [lindex $clocks 0] [arrivals $pin]]
}

apply_held_clock_drivers

set rows {}
foreach entry $timed {
  lassign $entry pin name clock at_pin
  lassign $at_pin early late
  lassign [arrivals $pin] driven_early driven_late
  lappend rows [format "%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f" $name $clock $early $late $driven_early $driven_late]
}

if {![llength $rows]} {
  fail "$mode $corner: every clock pin is tied off"
}

file mkdir [file dirname $table]
set channel [open $table w]
puts $channel "# tied\t$tied"
puts $channel [join $rows "\n"]
close $channel
puts "Clock latency, mode $mode, corner $corner: [llength $rows] pins, $tied tied SRAM clock pins, in $table"
