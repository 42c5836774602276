# Detailed routing of the nets that the timing ECO changed

set flow_dir [file dirname [info script]]
source $::env(PD_TECH)/tech.tcl
read_db $::env(PD_ECO_REPAIR_ODB)
set_routing_layers -signal $::env(PD_SIGNAL_LAYERS) -clock $::env(PD_CLOCK_LAYERS)
if {![grt::have_routes]} {
  error "eco_route: the database has no global routes"
}

# Count the signal nets that lost their wires in the ECO
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK RESET SCAN} && [$net getWire] eq "NULL" \
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco_route: $unrouted signal nets without wires"

# Route them; on a routed database the router's first iterations take only the nets
# without wires, and the later ones repair the markers
if {$unrouted > 0} {
  detailed_route -output_drc $::env(PD_WORK)/eco_drc.rpt -droute_end_iter $::env(PD_DRT_ECO_END_ITER) -verbose 1
}

# Fill the rows again
filler_placement [concat $::tech::fill_cells(LVT) $::tech::fill_cells(RVT) $::tech::fill_cells(SLVT)]
global_connect
check_placement -verbose

write_db $::env(PD_ECO_ODB)
puts "eco_route: wrote $::env(PD_ECO_ODB)"
