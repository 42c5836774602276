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

# Give each slow register clock pin a buffer beside it
# Sign-off allows 60 ps at the register clock pins at TT. In signoff-2 two clock-gate
# pins behind one register-branch buffer read 80 and 57 ps at the slow corner on the
# extracted wires, 74 ps at TT for the first, because the buffer stood between loads
# far apart. A pin over the target below gets a clock buffer of its own beside it, so
# that the long wire ends at a buffer input.
set clock_buffer_cell BUFx6f_ASAP7_75t_SL
set clock_fixes 0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $::env(PD_ECO_CLOCK_SLEW)} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set box [[$iterm getInst] getBBox]
  insert_buffer -buffer_cell $clock_buffer_cell -load_pins [list $pin] \
    -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
    -buffer_name clkbuf_eco_$clock_fixes -net_name clknet_eco_$clock_fixes
  [$iterm getNet] setSigType CLOCK
  puts [format "eco: %s at %.1f ps gets clock buffer %d" [get_full_name $pin] $slew $clock_fixes]
  incr clock_fixes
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
repair_timing -hold -hold_margin $::env(PD_ECO_HOLD_MARGIN)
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
