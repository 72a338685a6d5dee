# ----------------------------------------------------------------------------
# eco1_clock_leaves.tcl  Functional ECO 1: clock leaves near the typical
#                        corner's clock-pin slew limit
# ----------------------------------------------------------------------------

# The limit on a register clock pin's slew holds at the typical corner
# (0.15 ns). Run 11's final database missed it on the 20 pins of one
# clkinv_8 leaf (0.1506 ns in sign-off's extraction); the ECO stage makes
# such leaves clkinv_16, as the tree stage does with its latest leaf.
#
# The stage's own sessions time the slow and fast corners only, and on
# run 11's route a typical-corner timing on the slow corner's extraction
# (maximum rules) ranked the leaves differently from sign-off's (nominal
# rules), so this session extracts with the nominal rules, as sign-off does
# at the typical corner, and writes nothing back to the database: it lists
# every leaf with a clock pin over LEAF_SLEW_NS (eco1.mk gives 0.140, 10 ps
# under the limit, since the stage routes the leaves' nets again) in
# eco1_clock_leaves.txt, for eco1_eco.tcl.
source $::env(FLOW_DIR)/common.tcl

set from      $::env(ECO_FROM)
set threshold $::env(LEAF_SLEW_NS)
set out_file  $pnr_dir/eco1_clock_leaves.txt
file delete $out_file

set tt_lib $views_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
set rules  $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
foreach file [list $tt_lib $rules $pnr_dir/$from.odb] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
read_liberty $tt_lib
read_liberty $views_dir/${sram_master}_TT_1p8V_25C.lib
read_db $pnr_dir/$from.odb
set block [ord::get_db_block]

# Resistance per cut as in flow/extract.tcl and sign-off
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 tt
extract_parasitics -ext_model_file $rules
# The timer reads the extraction from a SPEF, as sign-off's does
set spef $pnr_dir/${from}_tt.spef
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
read_constraints

set leaves 0
set listed {}
foreach inst [$block getInsts] {
  if {![regexp {^clk_[a-z]+_leaf_[0-9]+$} [$inst getName]]} {
    continue
  }
  incr leaves
  set net [[$inst findITerm Y] getNet]
  set worst 0.0
  set worst_pin ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      fail "no slew at [get_full_name $pin]"
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if {$worst > $threshold} {
    lappend listed [list [$inst getName] [[$inst getMaster] getName] $worst $worst_pin]
  }
}
if {$leaves == 0} {
  fail "no clock leaves in $from.odb"
}

set channel [open $out_file w]
foreach item [lsort -real -decreasing -index 2 $listed] {
  lassign $item name master slew pin
  puts $channel [format "%s %s %.4f %s" $name $master $slew $pin]
  puts [format "Leaf %s (%s): %.4f ns at %s" $name $master $slew $pin]
}
close $channel
puts "Clock leaves: [llength $listed] of $leaves over $threshold ns at the typical corner, in $out_file"
