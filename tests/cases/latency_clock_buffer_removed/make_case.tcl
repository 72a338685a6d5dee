# ----------------------------------------------------------------------------
# make_case.tcl  Final database with one leaf clock buffer taken out
# ----------------------------------------------------------------------------

# The buffer's loads keep their net, now without a driver, so their clock
# pins get no clock and the latency report must fail on them.
source scripts/views/corners.tcl

set case_db $::env(CASE_DB)

load_corner ss_100C_1v60

# The first clock buffer or inverter by name that drives register clock
# pins directly
set removed ""
set buffers [concat [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__clkbuf_*"] \
                    [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__clkinv_*"]]
foreach cell [lsort [lmap buffer $buffers {get_full_name $buffer}]] {
  set output [get_nets -quiet -of_objects [get_pins -of_objects [get_cells $cell] -filter "direction == output"]]
  foreach load [get_pins -quiet -of_objects $output -filter "direction == input"] {
    if {[get_property $load is_register_clock]} {
      set removed $cell
      break
    }
  }
  if {$removed ne ""} {
    break
  }
}
if {$removed eq ""} {
  fail "no clock buffer drives a register clock pin in $final_db"
}

set block [ord::get_db_block]
set inst  [$block findInst $removed]
puts "Removing clock buffer $removed ([[$inst getMaster] getName])"
odb::dbInst_destroy $inst
write_db $case_db
