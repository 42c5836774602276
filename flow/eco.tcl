# Timing ECO on the routed database

set flow_dir [file dirname [info script]]
source $::env(PD_TECH)/tech.tcl
read_db $::env(PD_ROUTE_ODB)
source $flow_dir/corners.tcl
set ::clock_tree_built 1
source $flow_dir/constraints.tcl
source $::env(PD_TECH)/rc.tcl
source $flow_dir/rc_calibration.tcl
set_dont_use $::tech::dont_use
set_routing_layers -signal $::env(PD_SIGNAL_LAYERS) -clock $::env(PD_CLOCK_LAYERS)
# Take the fillers out first: removing them after the parasitics are set leaves the
# estimator with pending changes, and repair_timing then stops with EST-0104.
remove_fillers
# Annotate the extracted wires, and estimate the nets that the repair changes from
# their placement
global_route -start_incremental
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PD_ROUTE_SPEF)
}
report_corner_slack
report_tns -digits 1

# List the pins of a signal net with their cells' footprints and places
# The three threshold-voltage flavours of a cell share one layout, so a cell that only
# changed flavour keeps the wires of its nets (1,433 nets were rerouted for that in
# run signoff-1).
proc net_signature {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
    lappend terms [list [$inst getName] [[$iterm getMTerm] getName] $footprint \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
      lappend nets $net
    }
  }
  return $nets
}

# Record every signal net before the repair
set block [ord::get_db_block]
array set before {}
foreach net [signal_nets $block] {
  set before([$net getName]) [net_signature $net]
}
puts "eco: recorded [array size before] signal nets"

# Record every cell's footprint before the repair
array set footprint_before {}
foreach inst [$block getInsts] {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
  set footprint_before([$inst getName]) $footprint
}

# Find the registers on the functional port paths
# The test inputs, the resets and the scan ports have no budget against the clock tree
# in the functional mode, so they are left out.
proc timed_ports {ports} {
  set timed {}
  foreach port $ports {
    set name [get_full_name $port]
    if {![regexp {^(scan_en|test_mode|rst_n|presetn|scan_in\[\d+\]|scan_out\[\d+\])$} $name]} {
      lappend timed $port
    }
  }
  return $timed
}
array set port_register {}
foreach pin [concat [get_fanin -to [timed_ports [all_outputs]] -startpoints_only -flat] \
    [get_fanout -from [timed_ports [all_inputs -no_clocks]] -endpoints_only -flat]] {
  if {![$pin is_top_level_port]} {
    set port_register([get_full_name [$pin instance]]) 1
  }
}
puts "eco: [array size port_register] registers on port paths"

# Report the port registers' clock arrivals against the mean register arrival
proc port_arrivals {} {
  lassign [::clock_arrival::measure clk] clock_name latencies means
  set offsets {}
  dict for {pin corners} $latencies {
    set register [get_full_name [$pin instance]]
    if {![info exists ::port_register($register)]} {
      continue
    }
    set late -1e30
    set early 1e30
    dict for {corner time} $corners {
      set offset [expr {($time - [dict get $means $corner]) * 1e12}]
      set late [expr {max($late, $offset)}]
      set early [expr {min($early, $offset)}]
    }
    dict set offsets [get_full_name $pin] [list $late $early]
  }
  set latest -1e30
  set earliest 1e30
  dict for {name offset} $offsets {
    set latest [expr {max($latest, [lindex $offset 0])}]
    set earliest [expr {min($earliest, [lindex $offset 1])}]
  }
  set mean_text {}
  dict for {corner time} $means {
    lappend mean_text [format "%.1f ps at %s" [expr {$time * 1e12}] $corner]
  }
  puts [format "eco: %d port registers clocked %+.1f to %+.1f ps from the mean register arrival (%s)" \
    [dict size $offsets] $earliest $latest [join $mean_text ", "]]
  return $offsets
}

# Give each slow register clock pin a buffer beside it
# A pin over PD_ECO_CLOCK_SLEW on the extracted wires gets a clock buffer of its own, so
# that its long branch ends at a buffer input. The pins of the same net within
# PD_ECO_CLOCK_REACH um move with it, because the leaf net is routed again and can leave
# them slower than before.
set clock_buffer_cell BUFx6f_ASAP7_75t_SL
set clock_reach [expr {$::env(PD_ECO_CLOCK_REACH) * [$block getDbUnitsPerMicron]}]
set clock_fixes 0
array set clock_moved {}
proc clock_sink_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach pin [get_pins -hierarchical */CLK] {
  set name [get_full_name $pin]
  if {[info exists clock_moved($name)]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $::env(PD_ECO_CLOCK_SLEW)} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [clock_sink_location $iterm] x y
  set loads [list $pin]
  foreach other [[$iterm getNet] getITerms] {
    if {$other eq $iterm || ![$other isInputSignal] || [[$other getMTerm] getSigType] ne "CLOCK"
        || [[[$other getInst] getMaster] isBlock]} {
      continue
    }
    lassign [clock_sink_location $other] other_x other_y
    if {abs($other_x - $x) + abs($other_y - $y) <= $clock_reach} {
      lappend loads [get_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"]
    }
  }
  set box [[$iterm getInst] getBBox]
  insert_buffer -buffer_cell $clock_buffer_cell -load_pins $loads \
    -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
    -buffer_name clkbuf_eco_$clock_fixes -net_name clknet_eco_$clock_fixes
  [$iterm getNet] setSigType CLOCK
  foreach load $loads {
    set clock_moved([get_full_name $load]) 1
  }
  puts [format "eco: %s at %.1f ps gets clock buffer %d with %d clock pins" $name $slew $clock_fixes [llength $loads]]
  incr clock_fixes
}

# Bring the late port registers forward
# Sign-off holds the port registers within 50 ps of the mean register arrival at every
# corner, and the tree builder does not see that limit. A port register more than
# PD_ECO_PORT_SKEW ps after the mean at either corner moves to a branch of its own: a
# buffer beside the driver of its leaf's input net, fed from that driver's input, with
# one new leaf for each old leaf at the centre of its registers. The tree net keeps its
# pins, because new loads on a long tree net slow its far leaves once it is routed again.
set branch_cell BUFx24_ASAP7_75t_SL
set leaf_cell BUFx16f_ASAP7_75t_SL
set dbu [$block getDbUnitsPerMicron]
proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc tree_buffer {inst} {
  return [expr {$inst ne "NULL" && [string match "clkbuf*" [$inst getName]]}]
}

# Group the late pins by their tree buffer, then by their leaf
set late_pins {}
dict for {name offset} [port_arrivals] {
  if {[lindex $offset 0] <= $::env(PD_ECO_PORT_SKEW)} {
    continue
  }
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set leaf [net_driver_inst [$iterm getNet]]
  set tree_driver NULL
  if {[tree_buffer $leaf]} {
    set tree_driver [net_driver_inst [input_net $leaf]]
  }
  if {![tree_buffer $tree_driver] || [input_net $tree_driver] eq "NULL"} {
    puts "eco: $name has no tree buffer two levels up and keeps its clock"
    continue
  }
  dict lappend late_pins [$tree_driver getName] [list [$leaf getName] $iterm]
}

# Build each branch
set port_fixes 0
set port_leaves 0
dict for {driver_name entries} $late_pins {
  set tree_driver [$block findInst $driver_name]
  set upper_net [input_net $tree_driver]
  set all_pins {}
  set groups {}
  foreach entry $entries {
    lassign $entry leaf_name iterm
    $iterm disconnect
    $iterm connect $upper_net
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend all_pins $pin
    dict lappend groups $leaf_name [list $pin $iterm]
  }
  set box [$tree_driver getBBox]
  insert_buffer -buffer_cell $branch_cell -load_pins $all_pins \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name clkbuf_port_branch_$port_fixes -net_name clknet_port_branch_$port_fixes
  [[lindex [lindex $entries 0] 1] getNet] setSigType CLOCK
  dict for {leaf_name members} $groups {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      lassign $member pin iterm
      lappend pins $pin
      set cell_box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$cell_box xMin] + [$cell_box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$cell_box yMin] + [$cell_box yMax]) / 2.0}]
    }
    set count [llength $pins]
    insert_buffer -buffer_cell $leaf_cell -load_pins $pins \
      -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
      -buffer_name clkbuf_port_leaf_$port_leaves -net_name clknet_port_leaf_$port_leaves
    [[lindex [lindex $members 0] 1] getNet] setSigType CLOCK
    puts "eco: $count port registers of $leaf_name on port leaf $port_leaves, branch $port_fixes beside $driver_name"
    incr port_leaves
  }
  incr port_fixes
}
if {$port_fixes > 0} {
  port_arrivals
}

# Repair slew, load and fanout on the extracted wires
# Repair last ran on the global routes, and the extracted loads left 890 pins over the
# slew limit at the slow corner in run signoff-1.
repair_design -slew_margin $::env(PD_ECO_SLEW_MARGIN) -cap_margin $::env(PD_ECO_CAP_MARGIN)

# Split the long wires of the nets that the repair built or changed
# Those nets have no extracted wires yet, and the repair judged them on placement
# estimates, which read long new wires fast: on signoff-4's ECO the three load pins of
# new nets estimated over 100 ps extracted 1.7 to 2.0 times slower after routing, and
# one of them, 161 um from its BUFx16f driver, read 360 ps against the 320 ps limit
# (estimate 217 ps). A repair with a length limit of 150 um on the whole design moved
# that driver only to 141 um away. So every net whose pins changed is repaired again
# with PD_ECO_MAX_WIRE as its longest wire; the nets that kept their pins were judged
# on their extracted wires.
set max_wire [sta::distance_ui_sta $::env(PD_ECO_MAX_WIRE)]
set long_nets {}
foreach net [signal_nets $block] {
  set name [$net getName]
  if {[$net getSigType] ne "SIGNAL" || ([info exists before($name)] && $before($name) eq [net_signature $net])} {
    continue
  }
  set sta_net [get_nets -quiet $name]
  if {[llength $sta_net] != 1} {
    error "eco: net $name of the database is not found in the timing graph"
  }
  lappend long_nets $sta_net
}
set cells_before [llength [$block getInsts]]
foreach sta_net $long_nets {
  rsz::repair_net_cmd $sta_net $max_wire $::env(PD_ECO_SLEW_MARGIN) $::env(PD_ECO_CAP_MARGIN)
}
puts "eco: [llength $long_nets] changed nets repaired again with wires of at most $::env(PD_ECO_MAX_WIRE) um;\
  [expr {[llength [$block getInsts]] - $cells_before}] buffers added"

# Repair setup by sizing and swaps only, then hold
# Rebuffering builds its trees from the global routes, which stopped a trial ECO
# with RSZ-0074 where a guide missed a pin.
repair_timing -setup -repair_tns 100 -setup_margin $::env(PD_ECO_SETUP_MARGIN) \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning

# Clock the registers that still miss setup later
# An endpoint under PD_ECO_SKEW_SLACK ps after sizing gets a delay buffer before its
# register's clock pin (about 30 ps at SS and 17 ps at FF), when the register's own paths
# keep PD_ECO_SKEW_LAUNCH_SLACK ps and its D input PD_ECO_SKEW_HOLD_SLACK ps of hold
# slack. The threshold covers what the routed wires lose against these estimates. Port
# registers keep their clock. The hold repair after each round keeps the setup margin,
# and the rounds repeat while new endpoints fall under the threshold.
set skew_cell BUFx2_ASAP7_75t_R
set skewed 0
array set skew_tried {}
proc skew_late_registers {} {
  global skew_cell skewed skew_tried port_register block
  # Read the path ends out first, because each buffer changes the timing graph under them
  set late_registers {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $::env(PD_ECO_SKEW_SLACK)] {
    if {![[$path_end pin] is_top_level_port]} {
      lappend late_registers [get_full_name [[$path_end pin] instance]] [get_full_name [$path_end pin]]
    }
  }
  set added 0
  foreach {register data_name} $late_registers {
    if {[info exists skew_tried($register)]} {
      continue
    }
    set skew_tried($register) 1
    set data_pin [get_pins $data_name]
    set clock_pin [get_pins -quiet $register/CLK]
    if {[llength $clock_pin] != 1 || [info exists port_register($register)]} {
      puts "eco: $register keeps its clock (no CLK pin, or a port register)"
      continue
    }
    set launch_slack 1e30
    foreach output [get_pins -quiet $register/Q*] {
      set slack [get_property $output slack_max]
      if {$slack ne "" && $slack < $launch_slack} {
        set launch_slack $slack
      }
    }
    set hold_slack [get_property $data_pin slack_min]
    if {$launch_slack < $::env(PD_ECO_SKEW_LAUNCH_SLACK) || $hold_slack eq "" || $hold_slack < $::env(PD_ECO_SKEW_HOLD_SLACK)} {
      puts [format "eco: %s keeps its clock (launch slack %.1f ps, hold slack %s ps)" $register $launch_slack $hold_slack]
      continue
    }
    set end_slack [get_property $data_pin slack_max]
    set iterm [sta::sta_to_db_pin $clock_pin]
    set box [[$iterm getInst] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $skew_cell -load_pins [list $clock_pin] \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name clkbuf_skew_$skewed -net_name clknet_skew_$skewed
    [$iterm getNet] setSigType CLOCK
    puts [format "eco: %s at %.1f ps gets skew buffer %d (launch slack %.1f ps, hold slack %.1f ps), now %.1f ps" \
      $register $end_slack $skewed $launch_slack $hold_slack [get_property $data_pin slack_max]]
    incr skewed
    incr added
  }
  return $added
}
for {set round 1} {$round <= 3} {incr round} {
  set added [skew_late_registers]
  puts "eco: skew round $round, $added registers clocked later, $skewed in all"
  report_worst_slack -max -digits 1
  if {$round > 1 && $added == 0} {
    break
  }
  repair_timing -hold -hold_margin $::env(PD_ECO_HOLD_MARGIN) -setup_margin $::env(PD_ECO_SETUP_MARGIN)
  report_corner_slack
}
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
# Legalize only the new and resized cells, one site clear of their neighbours
# A routed cell that the legalizer moved lost the access to a pin in a trial of this
# stage (DRT-1231 on egress.tile[148], after 678 new buffers), so every cell that kept
# its footprint is locked, and the new cells keep a site of space on each side.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
  if {[info exists footprint_before($name)] && $footprint_before($name) eq $footprint \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] cells locked for legalization"
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {500 100}
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed or moved
set changed 0
foreach net [signal_nets $block] {
  set name [$net getName]
  if {[info exists before($name)] && $before($name) eq [net_signature $net]} {
    continue
  }
  incr changed
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed nets to route again"

# Take the wires off the other nets of every scan flop whose enable net lost its wires
# The SE pin of SDFHx1 has few access points, and the kept wires of the flop's own
# D, SI and QN nets covered all of them on two flops in signoff-2 (DRT-1231).
set freed 0
foreach net [signal_nets $block] {
  if {[$net getWire] ne "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "SE"} {
      continue
    }
    foreach other [[$iterm getInst] getITerms] {
      set other_net [$other getNet]
      if {$other_net ne "NULL" && [$other_net getSigType] in {SIGNAL SCAN RESET} && [$other_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$other_net getWire]
        incr freed
      }
    }
  }
}
incr changed $freed
puts "eco: $freed more nets of scan flops on changed enable nets, $changed in all"

# Take the wires off the nets of the cells listed in flow/eco_access.txt too
# The incremental router stops with DRT-1231 on a pin whose net kept its wires but
# whose access the new cells changed, so those nets are routed again from scratch.
set access_file [file join $flow_dir eco_access.txt]
foreach line [split [string trim [read [set channel [open $access_file]]]] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: $name of $access_file is no instance"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL SCAN RESET} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr changed
    }
  }
}
close $channel
puts "eco: $changed nets to route again with the listed cells' nets"

# Route the changed nets globally, and keep the guides for the detailed router
# The detailed router runs in a session of its own (flow/eco_route.tcl), which holds no
# Liberty or parasitics: in signoff-2 the router alone grew past the machine's memory.
global_route -end_incremental -congestion_report_file $::env(PD_WORK)/congestion_eco.rpt
write_db $::env(PD_ECO_REPAIR_ODB)
puts "eco: wrote $::env(PD_ECO_REPAIR_ODB)"
