# Global routing

set flow_dir [file dirname [info script]]
source $::env(PD_TECH)/tech.tcl
read_db $::env(PD_CTS_ODB)
source $flow_dir/corners.tcl
set ::clock_tree_built 1
source $flow_dir/constraints.tcl
source $::env(PD_TECH)/rc.tcl
source $flow_dir/rc_calibration.tcl
set_dont_use $::tech::dont_use
set_routing_layers -signal $::env(PD_SIGNAL_LAYERS) -clock $::env(PD_CLOCK_LAYERS)

# Take the tree's double-spacing rules off its root nets
# Under congestion the router drops these rules one net at a time, and reruns its
# whole congestion loop for each of the 123 nets.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Reserve capacity where the detailed router needs room
# M2 and M3 carry the pin access beside the M1 rails, so they keep the largest reserves,
# and long wires move up to M4 to M7.
set_global_routing_layer_adjustment M2 $::env(PD_GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(PD_GRT_ADJUST_M3)
set_global_routing_layer_adjustment M4 $::env(PD_GRT_ADJUST_M4)
set_global_routing_layer_adjustment M5-M7 $::env(PD_GRT_ADJUST)

# Route
# Pin access is left to the detailed router, because at this size it took
# 25 minutes here and is computed there again.
global_route -congestion_iterations 50 -congestion_report_file $::env(PD_WORK)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack
report_tns -digits 1

# Repair slew and load on the routed wires, then timing
# The repair keeps the ECO's margins below the Liberty limits: in signoff-2 the ECO's
# repair on the extracted wires, with those margins, found 493 slew and 18 load misses
# that this repair without margins had left.
# Legalizing may move a repeater of a net that crosses a data macro by more than the
# default of 100 rows, so the limit is raised.
repair_design -slew_margin $::env(PD_ECO_SLEW_MARGIN) -cap_margin $::env(PD_ECO_CAP_MARGIN)
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file $::env(PD_WORK)/congestion_repair_design.rpt
estimate_parasitics -global_routing

# Give weak drivers of long wires the next larger drive (flow/weak_drivers.tcl), so
# that a detailed route longer than its guides costs such a stage half the delay;
# the timing repair below sees the new cells.
source $flow_dir/weak_drivers.tcl
global_route -start_incremental
weak_drivers::upsize $::env(PD_GRT_WEAK_WIRE_FF) slow $::tech::dont_use
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file $::env(PD_WORK)/congestion_weak_drivers.rpt
# The estimator lists the nets of each swapped cell as invalid, and the repair then
# refuses to start (EST-0104, inconsistent parasitics state). Only an estimate from
# placement empties that list, so one runs before the global-route estimate.
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin 10 -skip_buffer_removal
repair_timing -hold -hold_margin $::env(PD_HOLD_MARGIN)
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file $::env(PD_WORK)/congestion_repair_timing.rpt

# Check antennas on the guides
# The kit's technology LEF has no antenna rules, so there is nothing to repair.
check_antennas
check_placement -verbose

# Report
estimate_parasitics -global_routing
report_design_area
report_corner_slack
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(PD_GRT_ODB)
puts "grt: wrote $::env(PD_GRT_ODB)"
