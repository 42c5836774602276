# Floorplan and scan check

set failures 0

proc fail {message} {
  puts "check_floorplan: FAIL $message"
  incr ::failures
}

proc note {message} {
  puts "check_floorplan: $message"
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_floorplan: FAIL setting $name is missing"
    exit 1
  }
  return $::env($name)
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc routing_level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    fail "layer $name is not in the technology"
    return 99
  }
  return [$layer getRoutingLevel]
}

proc boxes_overlap {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
                [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Net tracing through buffers, inverters and clock gates
proc is_buffer {inst} {
  return [regexp {^(BUF|HB[0-9]|INV|CKINV)} [[$inst getMaster] getName]]
}

proc pin_of {inst name} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $name} {
      return $iterm
    }
  }
  return ""
}

proc net_driver {net} {
  if {$net eq "" || $net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_root {inst} {
  set net [[pin_of $inst CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return "none"
    }
    if {[string match "*dbBTerm" $driver]} {
      return [$driver getName]
    }
    set source [$driver getInst]
    if {[regexp {^ICG} [[$source getMaster] getName]]} {
      set net [[pin_of $source CLK] getNet]
    } elseif {[is_buffer $source]} {
      set net [[pin_of $source A] getNet]
    } else {
      return "none"
    }
  }
  return "none"
}

proc port_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match "*dbBTerm" $driver]} {
      return [$driver getName]
    }
    if {![is_buffer [$driver getInst]]} {
      return ""
    }
    set net [[pin_of [$driver getInst] A] getNet]
  }
  return ""
}

# Scan elements fed by a net, through buffers
proc chain_successors {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match "DLL*" $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[is_buffer $inst]} {
        lappend pending [[pin_of $inst Y] getNet]
      }
    }
  }
  return $found
}

if {[catch {
  set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : [setting PD_PLACE_ODB]}]
  set target [setting PD_UTILIZATION]
  set chain_count [setting PD_SCAN_CHAINS]
  set signal_layers [setting PD_SIGNAL_LAYERS]
  set clock_layers [setting PD_CLOCK_LAYERS]
  source [setting PD_TECH]/tech.tcl
  note "reading $odb_file"
  read_db $odb_file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [box_of [$block getCoreArea]]
  set die [box_of [$block getDieArea]]

  # Check the utilization the outline was sized for
  set macro_area 0.0
  set cell_area 0.0
  set placed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      # Fill and decap cells of a filled database are no logic
      continue
    } else {
      set placed_area [expr {$placed_area + $area}]
      if {![string match "TAPCELL*" [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
      }
    }
  }
  set core_area [expr {[microns [expr {[lindex $core 2] - [lindex $core 0]}]] * [microns [expr {[lindex $core 3] - [lindex $core 1]}]]}]
  set property [odb::dbDoubleProperty_find $block pd_cell_area_um2]
  if {$property eq "NULL"} {
    fail "the database does not record the cell area of its outline"
  } else {
    set sized_area [$property getValue]
    set outline [expr {($sized_area + $macro_area) / $core_area}]
    note [format "utilization %.2f%% at the outline (target %.2f%%), %.2f%% placed with taps and repairs" \
      [expr {100 * $outline}] [expr {100 * $target}] [expr {100 * ($placed_area + $macro_area) / $core_area}]]
    if {abs($outline - $target) > 0.01} {
      fail [format "utilization %.2f%% is more than 1 point off %.2f%%" [expr {100 * $outline}] [expr {100 * $target}]]
    }
    # A frozen outline was sized for a routed run, which placement stays below.
    set frozen [odb::dbBoolProperty_find $block pd_outline_frozen]
    if {$frozen ne "NULL" && [$frozen getValue]} {
      note [format "outline frozen for %.1f um2 of cells, %.1f um2 here" $sized_area $cell_area]
    } elseif {$cell_area < 0.95 * $sized_area} {
      fail [format "placed cells cover %.1f um2, below the %.1f um2 the outline was sized for" $cell_area $sized_area]
    }
  }

  # Hold the SLVT share of the logic cells to the cap
  set logic_cells 0
  set slvt_cells 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr logic_cells
    if {[string match "*_ASAP7_75t_SL" $name]} {
      incr slvt_cells
    }
  }
  if {$logic_cells == 0} {
    fail "the database holds no logic cells"
  } else {
    set slvt_share [expr {double($slvt_cells) / $logic_cells}]
    note [format "SLVT %d of %d logic cells, %.1f%% (cap %.0f%%)" $slvt_cells $logic_cells \
      [expr {100 * $slvt_share}] [expr {100 * $::tech::slvt_cap}]]
    if {$slvt_share > $::tech::slvt_cap} {
      fail [format "SLVT share %.1f%% is over the cap of %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $::tech::slvt_cap}]]
    }
  }

  # Collect macros in index order
  set macros {}
  foreach {master_name expected} {fakeram7_256x256 6 fakeregfile_64x64 12} {
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master_name} {
        set index [odb::dbIntProperty_find $inst pd_index]
        if {$index eq "NULL"} {
          fail "macro [$inst getName] has no index"
          continue
        }
        lappend found [list [$index getValue] $inst]
      }
    }
    if {[llength $found] != $expected} {
      fail "[llength $found] instances of $master_name, not $expected"
    }
    dict set macros $master_name [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
  }
  set data_macros [dict get $macros fakeram7_256x256]
  set syndrome_macros [dict get $macros fakeregfile_64x64]

  # Check each macro's edge, orientation, pin side and keep-out
  foreach inst [concat $data_macros $syndrome_macros] {
    set box [box_of [$inst getBBox]]
    set name [$inst getName]
    set is_data [string equal [[$inst getMaster] getName] fakeram7_256x256]
    set index [lsearch -exact [expr {$is_data ? $data_macros : $syndrome_macros}] $inst]
    set wanted [expr {$index % 2 == 0 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $wanted} {
      fail "macro $name is [$inst getOrient], not $wanted"
    }
    if {$is_data && [lindex $box 3] != [lindex $core 3]} {
      fail "data macro $name is not flush with the north edge of the core"
    }
    if {!$is_data && [lindex $box 1] != [lindex $core 1]} {
      fail "syndrome macro $name is not flush with the south edge of the core"
    }
    if {[lindex $box 0] < [lindex $core 0] || [lindex $box 2] > [lindex $core 2] ||
        [lindex $box 1] < [lindex $core 1] || [lindex $box 3] > [lindex $core 3]} {
      fail "macro $name is outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }

    # Even macros face east and odd ones west, towards their shared channel.
    set pin_x {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        lappend pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
      }
    }
    set middle [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    set east [llength [lmap x $pin_x {if {$x > $middle} {set x} else continue}]]
    set side [expr {2 * $east > [llength $pin_x] ? "east" : "west"}]
    set facing [expr {$index % 2 == 0 ? "east" : "west"}]
    if {$side ne $facing} {
      fail "macro $name has its pins on the $side edge, not facing its channel on the $facing"
    }

    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      fail "macro $name has no halo"
      set keepout $box
    } else {
      set keepout [list [expr {[lindex $box 0] - [$halo xMin]}] [expr {[lindex $box 1] - [$halo yMin]}] \
        [expr {[lindex $box 2] + [$halo xMax]}] [expr {[lindex $box 3] + [$halo yMax]}]]
      if {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) < $dbu} {
        fail "macro $name has a halo under 1 um"
      }
    }
    foreach row [$block getRows] {
      if {[boxes_overlap [box_of [$row getBBox]] $keepout]} {
        fail "row [$row getName] enters the keep-out of macro $name"
        break
      }
    }
    dict set keepouts $inst $keepout
  }

  # Check order, channels and back-to-back pairs along each row
  proc row_gaps {macros minimum_channel abut_limit special} {
    for {set index 0} {$index < [llength $macros] - 1} {incr index} {
      set left [box_of [[lindex $macros $index] getBBox]]
      set right [box_of [[lindex $macros [expr {$index + 1}]] getBBox]]
      set gap [microns [expr {[lindex $right 0] - [lindex $left 2]}]]
      if {$gap < 0} {
        fail "macro [expr {$index + 1}] of [[[lindex $macros 0] getMaster] getName] is not east of macro $index"
      } elseif {$index % 2 == 0 && $gap < $minimum_channel} {
        fail [format "channel east of [[[lindex $macros 0] getMaster] getName] %d is %.2f um, under %.1f" $index $gap $minimum_channel]
      } elseif {$index % 2 == 1 && [dict exists $special $index]} {
        if {$gap < [dict get $special $index]} {
          fail [format "gap east of [[[lindex $macros 0] getMaster] getName] %d is %.2f um, under %.1f" $index $gap [dict get $special $index]]
        }
      } elseif {$index % 2 == 1 && $gap > $abut_limit} {
        fail [format "[[[lindex $macros 0] getMaster] getName] %d and %d are %.2f um apart, not back to back" $index [expr {$index + 1}] $gap]
      }
    }
  }
  row_gaps $data_macros 20.0 0.1 {}
  row_gaps $syndrome_macros 10.0 0.1 {5 8.0}

  # The rows are centred on the core.
  foreach row [list $data_macros $syndrome_macros] {
    set west [microns [expr {[[[lindex $row 0] getBBox] xMin] - [lindex $core 0]}]]
    set east [microns [expr {[lindex $core 2] - [[[lindex $row end] getBBox] xMax]}]]
    if {abs($west - $east) > 1.0} {
      fail [format "row of [[[lindex $row 0] getMaster] getName] is off centre (%.2f um west, %.2f um east)" $west $east]
    }
  }

  # No two macros overlap
  set all_macros [concat $data_macros $syndrome_macros]
  for {set i 0} {$i < [llength $all_macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $all_macros]} {incr j} {
      if {[boxes_overlap [box_of [[lindex $all_macros $i] getBBox]] [box_of [[lindex $all_macros $j] getBBox]]]} {
        fail "macros [[lindex $all_macros $i] getName] and [[lindex $all_macros $j] getName] overlap"
      }
    }
  }

  # No cell stands in a keep-out
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [box_of [$inst getBBox]]
    dict for {macro keepout} $keepouts {
      if {[boxes_overlap $box $keepout]} {
        incr intruders
        if {$intruders <= 5} {
          fail "cell [$inst getName] stands in the keep-out of [$macro getName]"
        }
      }
    }
  }

  # Each data channel has its partial placement blockage
  for {set pair 0} {$pair < 3} {incr pair} {
    set left [box_of [[lindex $data_macros [expr {2 * $pair}]] getBBox]]
    set right [box_of [[lindex $data_macros [expr {2 * $pair + 1}]] getBBox]]
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [box_of [$blockage getBBox]]
      if {[lindex $box 0] <= [lindex $left 2] && [lindex $box 2] >= [lindex $right 0] &&
          [lindex $box 1] <= [lindex $left 1] && [lindex $box 3] >= [lindex $left 3] && [$blockage getMaxDensity] < 100} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "data channel $pair has no placement blockage"
    }
  }

  # Check pin edges and layers
  set gap_west [[[lindex $syndrome_macros 5] getBBox] xMax]
  set gap_east [[[lindex $syndrome_macros 6] getBBox] xMin]
  set pin_count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    regsub {\[[0-9]+\]$} $name {} base
    if {[string match "ing_*" $base]} {
      set edge west
      set layers {M4 M6}
    } elseif {[string match "egr_*" $base]} {
      set edge east
      set layers {M4 M6}
    } elseif {$base in {pclk presetn psel penable pwrite paddr pwdata pstrb pprot prdata pready pslverr
                        scan_en test_mode scan_in scan_out clk rst_n}} {
      set edge south
      set layers {M5 M7}
    } else {
      fail "port $name belongs to no pin group"
      continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      fail "port $name has no pin"
      continue
    }
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set shape [box_of $box]
        set on_edge [dict get {west 0 east 2 south 1} $edge]
        if {[lindex $shape $on_edge] != [lindex $die $on_edge]} {
          fail "pin $name is not on the $edge edge"
        }
        if {$layer ni $layers} {
          fail "pin $name is on $layer, not on [join $layers { or }]"
        }
        if {$base in {clk rst_n} && ([lindex $shape 0] < $gap_west || [lindex $shape 2] > $gap_east)} {
          fail "pin $name is outside the gap in the middle of the syndrome row"
        }
      }
    }
    incr pin_count
  }
  note "$pin_count pins checked"

  # Check routing layers in the settings
  set top [routing_level M7]
  foreach {what layers} [list "signal layers" $signal_layers "clock layers" $clock_layers] {
    set highest [lindex [split $layers -] end]
    if {[routing_level $highest] > $top} {
      fail "$what $layers reach above M7"
    }
  }
  if {[routing_level $::tech::max_routing_layer] > $top} {
    fail "the technology set-up routes signals up to $::tech::max_routing_layer"
  }
  if {[$block getMaxRoutingLayer] > $top} {
    fail "the database routes signals up to level [$block getMaxRoutingLayer]"
  }

  # Trace every chain from scan_in to scan_out
  set on_chain [dict create]
  set chains 0
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set elements {}
    set end ""
    while {[llength $elements] < 1000000} {
      set next [chain_successors $net]
      if {[llength $next] != 1} {
        fail "chain $chain has [llength $next] successors after [llength $elements] elements"
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        set end [$object getName]
        break
      }
      if {[dict exists $on_chain $object]} {
        fail "chain $chain meets [$object getName] a second time"
        break
      }
      dict set on_chain $object $chain
      lappend elements [list $kind $object]
      set net [[pin_of $object [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} {
      fail "chain $chain ends at '$end', not at scan_out\[$chain\]"
    }

    # Check each flop, and a lockup latch at each change of clock
    set flops 0
    set latches 0
    set previous ""
    set pending_latch ""
    foreach element $elements {
      lassign $element kind inst
      if {$kind eq "latch"} {
        set pending_latch $inst
        incr latches
        continue
      }
      incr flops
      if {![string match "SDFH*" [[$inst getMaster] getName]]} {
        fail "chain $chain holds [$inst getName], a [[$inst getMaster] getName]"
      }
      set clock [clock_root $inst]
      if {$previous ne ""} {
        set previous_clock [clock_root $previous]
        if {$previous_clock ne $clock && $pending_latch eq ""} {
          fail "chain $chain passes from $previous_clock to $clock at [$inst getName] without a lockup latch"
        }
        if {$pending_latch ne "" && $previous_clock eq $clock} {
          fail "chain $chain has lockup latch [$pending_latch getName] where it stays on $clock"
        }
        if {$pending_latch ne "" && [clock_root $pending_latch] ne $previous_clock} {
          fail "lockup latch [$pending_latch getName] runs on [clock_root $pending_latch], not on the launching $previous_clock"
        }
      }
      set previous $inst
      set pending_latch ""
    }

    # The last flop is no synchronizer's first stage.
    if {$previous ne ""} {
      set source [net_driver [[pin_of $previous D] getNet]]
      while {$source ne "" && [string match "*dbITerm" $source] && [is_buffer [$source getInst]]} {
        set source [net_driver [[pin_of [$source getInst] A] getNet]]
      }
      if {$source ne "" && [string match "*dbITerm" $source] && [regexp {^(DFF|SDF)} [[[$source getInst] getMaster] getName]] &&
          [clock_root [$source getInst]] ne [clock_root $previous]} {
        fail "chain $chain ends on [$previous getName], the first stage of a synchronizer"
      }
    }
    note "chain $chain: $flops flops, $latches lockup latches, ends at $end"
    if {$flops > 0 && $end eq "scan_out\[$chain\]"} {
      incr chains
    }
  }
  if {$chains != $chain_count} {
    fail "$chains complete scan chains, not $chain_count"
  }

  # Every scan flop is on a chain, with its enable on scan_en
  set loose 0
  set unenabled 0
  foreach inst [$block getInsts] {
    if {![string match "SDF*" [[$inst getMaster] getName]]} {
      continue
    }
    if {![dict exists $on_chain $inst]} {
      incr loose
    }
    if {[port_root [[pin_of $inst SE] getNet]] ne "scan_en"} {
      incr unenabled
    }
  }
  if {$loose > 0} {
    fail "$loose scan flops are on no chain"
  }
  if {$unenabled > 0} {
    fail "$unenabled scan flops have their enable off scan_en"
  }
} error]} {
  puts "check_floorplan: FAIL the check stopped: $error"
  exit 2
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: PASS"
