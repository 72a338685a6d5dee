# ----------------------------------------------------------------------------
# eco1_route.tcl  Functional ECO 1: routing of the patched and repaired
#                 database
# ----------------------------------------------------------------------------

# Every signal net of the patched database is routed: a global route of the
# new nets alone among release 1.0's wires overflowed around the merger
# (run 10), so the patch stage removes all signal wires.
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

# The patch stage removed every signal wire, so every net is routed here.
# The antenna rounds are those of release 1.0's ECO stage (flow/eco.tcl),
# after eco1_diodes.tcl.
set wired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr wired
  }
}
if {$wired > 0} {
  fail "$wired signal nets still have wires; the patch stage removes them all"
}

set route_args [list \
  -output_drc  $pnr_dir/eco1_route_drc.rpt \
  -output_maze $pnr_dir/eco1_maze.log \
  -verbose     1]
detailed_route {*}$route_args
puts "ECO 1 route: [detailed_route_num_drvs] violations"

write_db $pnr_dir/$::env(ECO_TO).odb
puts "Saved $pnr_dir/$::env(ECO_TO).odb"
