# Detailed routing

set flow_dir [file dirname [info script]]
source $::env(PD_TECH)/tech.tcl
read_db $::env(PD_GRT_ODB)
source $flow_dir/corners.tcl
set ::clock_tree_built 1
source $flow_dir/constraints.tcl
source $::env(PD_TECH)/rc.tcl
set_routing_layers -signal $::env(PD_SIGNAL_LAYERS) -clock $::env(PD_CLOCK_LAYERS)
if {![grt::have_routes]} {
  error "route: the database has no global routes"
}

# Route
# Write the markers after every iteration, so that a run stopped early still shows
# which rules fail where
set route_args [list \
  -output_drc $::env(PD_WORK)/route_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter $::env(PD_DRT_END_ITER) \
  -verbose 1]
detailed_route {*}$route_args
# Keep the routed database before antenna repair and fill, so that a later stop
# loses only those steps
write_db $::env(PD_WORK)/route_drt.odb

# Repair antennas that the routed wires break, and route the nets that lost their
# wires
set eco_route_args [list \
  -output_drc $::env(PD_WORK)/route_antenna_drc.rpt \
  -droute_end_iter $::env(PD_DRT_ECO_END_ITER) \
  -verbose 1]
for {set round 1} {$round <= 2} {incr round} {
  if {![check_antennas]} {
    break
  }
  repair_antennas
  detailed_route {*}$eco_route_args
}
check_antennas -report_file $::env(PD_WORK)/route_antennas.rpt

# Fill the rows
filler_placement [concat $::tech::fill_cells(LVT)]
global_connect
check_placement -verbose

write_db $::env(PD_ROUTE_ODB)
puts "route: wrote $::env(PD_ROUTE_ODB)"
