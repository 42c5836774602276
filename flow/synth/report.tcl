# Synthesis report

source $::env(TECH_DIR)/tech.tcl
set mode $::env(SYNTH_MODE)
set design $::env(SYNTH_DESIGN)
puts "report: $design in mode $mode at the slow corner, ideal clocks"

# Read the kit and the netlist
read_lef $::tech::tech_lef
foreach vt {LVT RVT SLVT} {
  read_lef $::tech::cell_lef($vt)
}
foreach lef $::env(SYNTH_MACRO_LEFS) {
  read_lef $lef
}
foreach vt {LVT RVT SLVT} {
  foreach lib $::tech::lib_files(WC_$vt) {
    read_liberty $lib
  }
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_sdc $::env(SYNTH_SDC)

# Count cells by kind and Vt
set counts [dict create total 0 buffer 0 inverter 0 tie 0 flop 0 latch 0 clock_gate 0 macro 0 LVT 0 RVT 0 SLVT 0]
set cell_area 0.0
set macro_area 0.0
set dbu [[ord::get_db_block] getDefUnits]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr counts total
  if {[$master isBlock]} {
    dict incr counts macro
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  switch -glob $name {
    BUF* - HB* { dict incr counts buffer }
    INV* - CKINV* { dict incr counts inverter }
    TIE* { dict incr counts tie }
    DFF* - SDF* { dict incr counts flop }
    DHL* - DLL* { dict incr counts latch }
    ICG* { dict incr counts clock_gate }
  }
  switch -glob $name {
    *_75t_L { dict incr counts LVT }
    *_75t_R { dict incr counts RVT }
    *_75t_SL { dict incr counts SLVT }
  }
}
set standard [expr {[dict get $counts total] - [dict get $counts macro]}]
set logic [expr {$standard - [dict get $counts buffer] - [dict get $counts tie]}]
set slvt_share [expr {$standard ? double([dict get $counts SLVT]) / $standard : 0.0}]

if {$mode eq "func"} {
  puts [format "report: instances %d (standard cells %d, macros %d)" [dict get $counts total] $standard \
    [dict get $counts macro]]
  puts [format "report: without buffers and ties %d, buffers %d, inverters %d, ties %d" $logic \
    [dict get $counts buffer] [dict get $counts inverter] [dict get $counts tie]]
  puts [format "report: flops %d, latches %d, clock gates %d" [dict get $counts flop] [dict get $counts latch] \
    [dict get $counts clock_gate]]
  puts [format "report: cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
  puts [format "report: Vt LVT %d, RVT %d, SLVT %d, SLVT share %.1f%% (cap %.0f%%)" [dict get $counts LVT] \
    [dict get $counts RVT] [dict get $counts SLVT] [expr {100 * $slvt_share}] [expr {100 * $::tech::slvt_cap}]]
  if {$slvt_share > $::tech::slvt_cap} {
    puts "report: warning: SLVT share over the cap, later stages must swap cells to a slower Vt"
  }
}

# Check the constraints
puts "report: check_setup"
check_setup -verbose

# Count electrical misses, which repair_design fixes after floorplanning
puts "report: slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"

# Report the worst paths
puts "report: worst setup slack [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
puts "report: setup TNS [format %.1f [sta::total_negative_slack -max]] ps"
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
