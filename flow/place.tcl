# Placement

set flow_dir [file dirname [info script]]
source $::env(PD_TECH)/tech.tcl
source $flow_dir/scan.tcl
read_db $::env(PD_FLOORPLAN_ODB)
set block [ord::get_db_block]

# Time at the slow corner
foreach vt {LVT RVT SLVT} {
  foreach lib $::tech::lib_files(WC_$vt) {
    read_liberty $lib
  }
}
set macro_lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach macro {fakeram7_256x256 fakeregfile_64x64} {
  read_liberty $macro_lib_dir/$macro.lib
}
source $flow_dir/constraints.tcl
source $::env(PD_TECH)/rc.tcl
source $flow_dir/rc_calibration.tcl
set_dont_use $::tech::dont_use
set_routing_layers -signal $::env(PD_SIGNAL_LAYERS) -clock $::env(PD_CLOCK_LAYERS)

# Insert taps in the threshold flavour that most cells use
set flavour_count [dict create]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> suffix]} {
    dict incr flavour_count $suffix
  }
}
set main_suffix [lindex [lsort -stride 2 -index 1 -integer -decreasing $flavour_count] 0]
set main_vt [dict get {L LVT R RVT SL SLVT} $main_suffix]
tapcell \
  -distance $::tech::tap_distance \
  -tapcell_master [lindex $::tech::tap_cell($main_vt) 0] \
  -endcap_master [lindex $::tech::tap_cell($main_vt) 0] \
  -halo_width_x 2.0 \
  -halo_width_y 2.0
global_connect

# Give every tie load a tie cell of its own
# Synthesis leaves one tie cell a value for the whole block.
foreach vt {LVT RVT SLVT} {
  foreach tie [list $::tech::tie_high($vt) $::tech::tie_low($vt)] {
    repair_tie_fanout -separation 0 [lindex $tie 0]/[lindex $tie 1]
  }
}

# Place globally, then stitch the chains by the flops' locations
# Timing-driven mode is left off, because its rebuffering took over half an hour
# an iteration at this size. Timing is repaired after legalization instead.
global_placement -density $::env(PD_PLACE_DENSITY) -pad_left 1 -pad_right 1
scan_stitch_chains $block $::env(PD_SCAN_CHAINS)

# Read the constraints again, now that the scan ports drive and read the chains
source $flow_dir/constraints.tcl

# Soften the channel blockages, which only steer global placement.
# The legalizer takes a partial blockage as a hard one and would evict the port logic.
foreach blockage [$block getBlockages] {
  $blockage setSoft
}

# Build the leaves of the scan-enable tree
source $flow_dir/scan_enable.tcl

# Buffer every port at its pin
# Sign-off wants a buffer between each port and the logic, and repair leaves a net
# that a port drives alone, so the static inputs would get no tree above their leaves.
# buffer_ports passes over inputs that drive only buffers, such as scan_en on its
# leaves, and those get a buffer each from insert_buffer. Unread inputs stay bare. Later repairs run with
# buffer removal off, so that the port buffers stay.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name in {clk pclk} || [$bterm getNet] eq "NULL"} {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [string match "BUF*" [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  regsub -all {\W} $name _ buffer_name
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [[$bterm getNet] getName]] \
    -buffer_name ${buffer_name}_input_buffer
  puts "place: $name buffered at its pin"
}

# Repair slew, load and long wires, then legalize
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup and legalize the changes
# Repair every failing endpoint: at 140,000 cells this took 12 minutes and left
# WNS at -202 ps, where the worst tenth in 4 passes left -348 ps.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_buffer_removal
detailed_placement
optimize_mirroring
check_placement -verbose

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(PD_PLACE_ODB)

# Draw the placement without the supply nets
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} -display_option {Misc/Instances/Pins false} $::env(PD_PICTURE)
puts "place: wrote $::env(PD_PLACE_ODB)"
