# Clock tree

set flow_dir [file dirname [info script]]
source $::env(PD_TECH)/tech.tcl
read_db $::env(PD_PLACE_ODB)
source $flow_dir/corners.tcl
source $flow_dir/constraints.tcl
source $::env(PD_TECH)/rc.tcl
source $flow_dir/rc_calibration.tcl
set_dont_use $::tech::dont_use
set_routing_layers -signal $::env(PD_SIGNAL_LAYERS) -clock $::env(PD_CLOCK_LAYERS)
set block [ord::get_db_block]

# Take the memories' clock pins off the tree
# The tree builder would give the 18 memories a tree of their own with a different
# insertion delay, so their pins join the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact {clk rclk wclk} [[$iterm getMTerm] getName]] >= 0 && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
puts "cts: [expr {[llength $macro_clock_pins] / 2}] memory clock pins taken off the tree"

# Build the register tree
# SLVT buffers keep the insertion delay, and with it the derated part of the clock path, short.
# Dummy loads are left out, because the tree builder finds no layout for its
# dummy inverter when several corners are loaded (CTS-0118).
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
repair_clock_inverters
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf BUFx24_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_size $::env(PD_CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(PD_CTS_CLUSTER_DIAMETER) \
  -balance_levels \
  -dont_use_dummy_load \
  -repair_clock_nets

# Save the bare tree, so that the steps below can be rerun from it
write_db $::env(PD_WORK)/cts_tree.odb

# Join each memory clock pin to the nearest leaf buffer of the register tree
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match "clkbuf*" [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "CLK"} {
          lappend leaf_buffers $inst $net
          break
        }
      }
    }
  }
}
# A leaf qualifies only if buffers alone lead back from it to the pin's own clock net,
# so that no memory ends up behind a clock gate.
proc tree_root_net {inst} {
  while {1} {
    set input_net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input_net [$iterm getNet]
      }
    }
    if {$input_net eq "NULL"} {
      return NULL
    }
    set driver NULL
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match "clkbuf*" [$driver getName]]} {
      return $input_net
    }
    set inst $driver
  }
}
proc leaf_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Give each memory a clock branch of its own
# Hung on a leaf net, the pins of a memory saw up to 45 ps of wire and slews of up
# to 113 ps at the slow corner (run grt-3). A buffer at the pins fed from the leaf's
# input net still stretched that net, so the memories were clocked 30 to 55 ps after
# their registers and one leaf-level net reached 110 ps of slew at TT (signoff-1).
# Each memory therefore gets a tap buffer beside the driver of the nearest leaf's input
# net, fed from that driver's own input, and a buffer at its clock pins behind the tap.
# The memory is then clocked about when the registers around it are, and no tree net
# grows. Each clock pin loads 25 fF, so both buffers are as strong as a leaf buffer.
set memory_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
array set memory_pins {}
foreach {iterm old_net} $macro_clock_pins {
  lappend memory_pins([[$iterm getInst] getName]) $iterm $old_net
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set count 0
foreach name [lsort [array names memory_pins]] {
  lassign $memory_pins($name) first_pin old_net
  set pin_box [$first_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best_leaf NULL
  set best_distance -1
  foreach {inst net} $leaf_buffers {
    if {[tree_root_net $inst] ne $old_net} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best_leaf $inst
    }
  }
  if {$best_leaf eq "NULL"} {
    error "cts: no ungated leaf buffer found for $name"
  }

  # Find the buffer that drives the leaf, and the net that feeds it
  set branch_driver [net_driver [leaf_input_net $best_leaf]]
  if {$branch_driver eq "NULL" || ![string match "clkbuf*" [$branch_driver getName]]} {
    error "cts: leaf [$best_leaf getName] of $name has no tree buffer ahead of it"
  }
  set source_net [leaf_input_net $branch_driver]
  # Tap that many tree levels higher still, so that the memory is clocked ahead of
  # the registers that read it (PD_CTS_MEMORY_LEAD_LEVELS, see flow/pd.mk)
  for {set level 0} {$level < $::env(PD_CTS_MEMORY_LEAD_LEVELS)} {incr level} {
    set upper [net_driver $source_net]
    if {$upper eq "NULL" || ![string match "clkbuf*" [$upper getName]]} {
      break
    }
    set branch_driver $upper
    set source_net [leaf_input_net $branch_driver]
  }

  # Place the tap beside that buffer, and the memory buffer at the pins
  set tap [odb::dbInst_create $block $memory_buffer clkbuf_memory_tap_$count]
  set tap_net [odb::dbNet_create $block clknet_memory_tap_$count]
  $tap_net setSigType CLOCK
  $tap setLocation [[$branch_driver getBBox] xMin] [[$branch_driver getBBox] yMin]
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $source_net
  [$tap findITerm Y] connect $tap_net
  set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_$count]
  set buffer_net [odb::dbNet_create $block clknet_memory_$count]
  $buffer_net setSigType CLOCK
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $buffer_net
  foreach {iterm old_net} $memory_pins($name) {
    $iterm connect $buffer_net
  }
  puts [format "cts: %s on clkbuf_memory_%d behind tap %d beside %s on %s" $name $count $count \
    [$branch_driver getName] [$source_net getName]]
  incr count
}
repair_clock_nets

# Legalize the tree buffers
detailed_placement

# Time with the built tree
# The SDC is read again so that the port budgets follow the mean register arrival.
set ::clock_tree_built 1
source $flow_dir/constraints.tcl
estimate_parasitics -placement

# Give slow register branches buffers of their own
# Sign-off allows 60 ps at the clock pins of the registers at TT, and in run signoff-1
# the extracted slew there was up to 1.25 times this stage's estimate at the slow
# corner. Where a tree net's register clock pins (LEF USE CLOCK: flops, latches and
# clock gates, not the tree's delay buffers) read over the target below, they are
# split into groups of nearby pins, halving the longer side of the group's box until
# its half-perimeter is at most PD_CTS_REGISTER_SPAN um, and each group moves behind a
# buffer at its centre, so that the net's long wires end at buffer inputs. In signoff-2
# one buffer at the centre of two clock gates and a delay buffer far apart left a gate
# pin at 73.9 ps at TT.
proc register_groups {pins span} {
  # pins: list of {pin x y}
  set min_x 1e9; set max_x -1e9; set min_y 1e9; set max_y -1e9
  foreach item $pins {
    lassign $item pin x y
    set min_x [expr {min($min_x, $x)}]; set max_x [expr {max($max_x, $x)}]
    set min_y [expr {min($min_y, $y)}]; set max_y [expr {max($max_y, $y)}]
  }
  if {[llength $pins] < 2 || ($max_x - $min_x) + ($max_y - $min_y) <= $span} {
    return [list $pins]
  }
  set axis [expr {($max_x - $min_x) >= ($max_y - $min_y) ? 1 : 2}]
  set sorted [lsort -real -index $axis $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [register_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
                 [register_groups [lrange $sorted $half end] $span]]
}
set clock_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set split 0
set split_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK" || [[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    set box [$inst getBBox]
    lappend registers [list $pin [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  }
  if {[llength $registers] == 0 || $worst <= $::env(PD_CTS_REGISTER_SLEW)} {
    continue
  }
  set groups [register_groups $registers $::env(PD_CTS_REGISTER_SPAN)]
  foreach group $groups {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach item $group {
      lassign $item pin x y
      lappend pins $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $pins]
    insert_buffer -buffer_cell [$clock_buffer getName] -load_pins $pins \
      -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
      -buffer_name clkbuf_registers_$split -net_name clknet_registers_$split
    # insert_buffer may add a number to the names given, so the new net is found
    # from a moved pin
    set new_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    $new_net setSigType CLOCK
    puts [format "cts: %d register clock pins of %s at %.1f ps behind a buffer on %s" $count [$net getName] $worst [$new_net getName]]
    incr split
  }
  incr split_nets
}
puts "cts: $split register-branch buffers on $split_nets tree nets"
if {$split > 0} {
  detailed_placement
  estimate_parasitics -placement
}
report_clock_skew -digits 1
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup, then hold at both corners
repair_timing -setup -repair_tns 100 -setup_margin 10 -skip_buffer_removal
repair_timing -hold -hold_margin $::env(PD_HOLD_MARGIN)
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_design_area
report_clock_skew -digits 1
report_corner_slack
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(PD_CTS_ODB)
puts "cts: wrote $::env(PD_CTS_ODB)"
