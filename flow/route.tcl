# Detailed routing

set flow_dir [file dirname [info script]]
source $::env(PD_TECH)/tech.tcl
read_db $::env(PD_GRT_ODB)
# The detailed router does not time, so no Liberty, constraints or RC are loaded:
# the session's memory is the router's alone.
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
write_db $::env(PD_DRT_ODB)
puts "route: wrote $::env(PD_DRT_ODB)"
