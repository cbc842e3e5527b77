set ::clock_tree_built 1
source flow/setup.tcl

# no overflow in any global route
set handle [open $build/reports/global_route_overflow.txt]
set routes [split [string trim [read $handle]] "\n"]
close $handle
if {[llength $routes] < 3} {
  error "global route overflow record holds [llength $routes] routes"
}
foreach route $routes {
  if {[llength $route] != 2 || ![string is integer -strict [lindex $route 1]]} {
    error "unreadable global route overflow record: $route"
  }
  if {[lindex $route 1] > 0} {
    error "global route [lindex $route 0] overflowed [lindex $route 1] edges, so detailed routing does not start"
  }
}

load_stage 5_1_global_route
set_propagated_clock [all_clocks]
file mkdir $build/reports

# The guides of the global route stage and the routing layers (Metal2 to
# Metal5) come with the database.
set route_args [list -output_drc $build/reports/route_drc.rpt -output_maze $build/maze.log \
  -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

# antennas left by the router
# Each repair reroutes the changed nets from the start. Two rounds left two
# input port nets of B3 over the limit (105, 5, then 2 nets), so there are at
# most three.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -allow_congestion
  detailed_route {*}$route_args
}
check_antennas -report_file $build/reports/antennas.rpt

if {![design_is_routed]} {
  error "nets are left unrouted"
}
report_design_area
write_db $build/5_2_detailed_route.odb
