# ----------------------------------------------------------------------------
# detail_route.tcl  Detailed routing and antenna rounds
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 5_1_grt
set ::clock_tree_built 1
read_constraints

if {![grt::have_routes]} {
  fail "the global route stage left no routes"
}

# The layers come from set_routing_layers: met1 to met4
set route_args [list \
  -output_drc            $pnr_dir/5_2_route_drc.rpt \
  -output_maze           $pnr_dir/maze.log \
  -verbose               1]

detailed_route {*}$route_args

# A diode that the router could not reach is placed and routed again
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas -ratio_margin 10
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $pnr_dir/drt_antennas.rpt

# Violations left here are the routed ECO stage's to fix, so the database is
# saved either way.
puts "Detailed route: [detailed_route_num_drvs] violations"

save_stage 5_2_route
