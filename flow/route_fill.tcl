# Antenna repair and filling of the routed database

set flow_dir [file dirname [info script]]
source $::env(PD_TECH)/tech.tcl
read_db $::env(PD_DRT_ODB)
source $flow_dir/corners.tcl
set ::clock_tree_built 1
source $flow_dir/constraints.tcl
source $::env(PD_TECH)/rc.tcl
source $flow_dir/rc_calibration.tcl
set_routing_layers -signal $::env(PD_SIGNAL_LAYERS) -clock $::env(PD_CLOCK_LAYERS)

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
# The filler placer matches each gap to the threshold-voltage implant of the cells
# beside it, so it needs the fill cells of every flavour in the design.
filler_placement [concat $::tech::fill_cells(LVT) $::tech::fill_cells(RVT) $::tech::fill_cells(SLVT)]
global_connect
check_placement -verbose

write_db $::env(PD_ROUTE_ODB)
puts "route_fill: wrote $::env(PD_ROUTE_ODB)"
