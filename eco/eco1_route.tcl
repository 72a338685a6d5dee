# ----------------------------------------------------------------------------
# eco1_route.tcl  Functional ECO 1: incremental routing of the patched and
#                 repaired database
# ----------------------------------------------------------------------------

# Release 1.0's wires stay where their nets are unchanged. The nets that the
# patch and the repairs touched (their lists in eco1_touched*.txt) are
# rerouted whole, new nets are routed, and, as in release 1.0's ECO stage,
# the trunk-rule clock nets are routed afresh, since a second router session
# broke such nets that it read back.
source $::env(FLOW_DIR)/common.tcl

read_libraries
read_db $pnr_dir/$::env(ECO_FROM).odb
set_dont_use $::dont_use_cells
set_parasitics
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.00
global_route -congestion_iterations 50 -congestion_report_file $pnr_dir/congestion_eco1_route.rpt
global_route -start_incremental

array set touched {}
foreach list [glob $pnr_dir/eco1_touched*.txt] {
  set channel [open $list]
  foreach name [split [read $channel] "\n"] {
    if {$name ne ""} {
      set touched($name) 1
    }
  }
  close $channel
}
set rerouted 0
set trunk 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  if {[info exists touched([$net getName])]} {
    odb::dbWire_destroy $wire
    incr rerouted
  } elseif {[$net getNonDefaultRule] ne "NULL"} {
    odb::dbWire_destroy $wire
    incr trunk
  }
}
puts "ECO 1 route: $rerouted touched nets and $trunk trunk-rule nets rerouted"
global_route -end_incremental -congestion_report_file $pnr_dir/congestion_eco1_route_end.rpt

set route_args [list \
  -output_drc  $pnr_dir/eco1_route_drc.rpt \
  -output_maze $pnr_dir/eco1_maze.log \
  -verbose     1]
detailed_route {*}$route_args

set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas -ratio_margin 10
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $pnr_dir/eco1_antennas.rpt
puts "ECO 1 route: [detailed_route_num_drvs] violations"

write_db $pnr_dir/$::env(ECO_TO).odb
puts "Saved $pnr_dir/$::env(ECO_TO).odb"
