# Scan insertion

# Buffers and inverters that a net is traced through
proc scan_is_buffer {master} {
  return [regexp {^(BUF|HB[0-9]|INV|CKINV)} [$master getName]]
}

proc scan_is_flop {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

proc scan_driver {net} {
  if {$net eq "NULL" || $net eq ""} {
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

proc scan_input_iterm {inst name} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $name} {
      return $iterm
    }
  }
  return ""
}

# Follow a clock pin back to its port through buffers and clock gates
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match "*dbBTerm" $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[regexp {^ICG} [$master getName]]} {
      set net [[scan_input_iterm $inst CLK] getNet]
    } elseif {[scan_is_buffer $master]} {
      set net [[scan_input_iterm $inst A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Follow a data pin back through buffers and inverters to the driving instance
proc scan_data_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq "" || [string match "*dbBTerm" $driver]} {
      return ""
    }
    set inst [$driver getInst]
    if {![scan_is_buffer [$inst getMaster]]} {
      return $inst
    }
    set net [[scan_input_iterm $inst A] getNet]
  }
  return ""
}

# Find the two stages of every synchronizer
proc scan_synchronizers {block} {
  set clock_of [dict create]
  foreach inst [$block getInsts] {
    if {[scan_is_flop [$inst getMaster]]} {
      dict set clock_of $inst [scan_clock_root [scan_input_iterm $inst CLK]]
    }
  }

  # A first stage samples a flop of the other clock with nothing in between.
  set first [dict create]
  dict for {inst clock} $clock_of {
    set source [scan_data_source [scan_input_iterm $inst D]]
    if {$source ne "" && [dict exists $clock_of $source] && [dict get $clock_of $source] ne $clock} {
      dict set first $inst 1
    }
  }

  # A second stage samples a first stage of its own clock.
  set stages $first
  dict for {inst clock} $clock_of {
    set source [scan_data_source [scan_input_iterm $inst D]]
    if {$source ne "" && [dict exists $first $source] && [dict get $clock_of $source] eq $clock} {
      dict set stages $inst 1
    }
  }
  return [dict keys $stages]
}

# Swap every flop that has an SDFH twin
proc scan_swap_flops {block} {
  set db [ord::get_db]
  set twin [dict create]
  foreach {plain scan} $::tech::scan_twins {
    if {[string match "SDFH*" $scan]} {
      dict set twin $plain $scan
    }
  }

  set excluded [dict create]
  foreach inst [scan_synchronizers $block] {
    dict set excluded $inst 1
    puts "scan: synchronizer stage [$inst getName] stays out of the chains"
  }

  # The SDFH has two more pins than the plain flop, so swapMaster refuses it and
  # each flop is rebuilt under its own name with its nets moved across.
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![scan_is_flop [$inst getMaster]] || [string match "SDF*" $name]} {
      continue
    }
    if {![dict exists $twin $name] || [dict exists $excluded $inst]} {
      incr kept
      continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $twin $name]] $inst_name]
    foreach {pin net} $connections {
      [scan_input_iterm $scan_inst $pin] connect $net
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH, $kept flops left without scan"
  return $swapped
}

# Order flops up one column and down the next, starting and ending at the south edge
proc scan_serpentine {flops} {
  if {[llength $flops] == 0} {
    return {}
  }
  set xs {}
  foreach flop $flops {
    lappend xs [lindex [$flop getLocation] 0]
  }
  set xs [lsort -integer $xs]
  set x_low [lindex $xs 0]
  set width [expr {max(1, [lindex $xs end] - $x_low + 1)}]

  # Use columns about 8 um wide, always an even number of them.
  set column_pair [expr {16 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set columns [expr {max(2, 2 * int(round(double($width) / $column_pair)))}]
  set column_of [dict create]
  foreach flop $flops {
    set column [expr {min($columns - 1, ($columns * ([lindex [$flop getLocation] 0] - $x_low)) / $width)}]
    dict lappend column_of $column [list [lindex [$flop getLocation] 1] $flop]
  }
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    if {![dict exists $column_of $column]} {
      continue
    }
    set direction [expr {$column % 2 == 0 ? "-increasing" : "-decreasing"}]
    foreach entry [lsort -integer -index 0 $direction [dict get $column_of $column]] {
      lappend order [lindex $entry 1]
    }
  }
  return $order
}

# Take a cell of the family in the threshold flavour of a given master
proc scan_lib_cell {family master} {
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> suffix
  return [[ord::get_db] findMaster ${family}_ASAP7_75t_$suffix]
}

# Stitch the chains by location after global placement
proc scan_stitch_chains {block chains} {
  set scan_enable [[$block findBTerm scan_en] getNet]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
      lappend flops [list [lindex [$inst getLocation] 0] $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  puts "scan: stitching $total flops into $chains chains"

  # Cut the flops into vertical strips of equal count, one chain a strip.
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {($chain * $total) / $chains}]
    set last [expr {(($chain + 1) * $total) / $chains - 1}]
    set by_clock [dict create]
    foreach entry [lrange $flops $first $last] {
      set inst [lindex $entry 1]
      dict lappend by_clock [scan_clock_root [scan_input_iterm $inst CLK]] $inst
    }

    # Take the smaller clock domain first, so that a chain changes clock at most once.
    set groups {}
    dict for {clock members} $by_clock {
      lappend groups [list [llength $members] $clock $members]
    }
    set order {}
    foreach group [lsort -integer -index 0 $groups] {
      lappend order {*}[scan_serpentine [lindex $group 2]]
    }

    set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous ""
    set latches 0
    foreach inst $order {
      if {$previous ne ""} {
        set previous_clock [scan_input_iterm $previous CLK]
        if {[scan_clock_root $previous_clock] ne [scan_clock_root [scan_input_iterm $inst CLK]]} {

          # Hold the bit for half a cycle of the launching clock where the chain changes clock.
          set latch [odb::dbInst_create $block [scan_lib_cell DLLx1 [$previous getMaster]] "scan_lockup_${chain}_$latches"]
          set x [expr {([lindex [$previous getLocation] 0] + [lindex [$inst getLocation] 0]) / 2}]
          set y [expr {([lindex [$previous getLocation] 1] + [lindex [$inst getLocation] 1]) / 2}]
          $latch setLocation $x $y
          $latch setPlacementStatus PLACED
          [scan_input_iterm $latch D] connect $previous_net
          [scan_input_iterm $latch CLK] connect [$previous_clock getNet]
          set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
          [scan_input_iterm $latch Q] connect $previous_net
          incr latches
        }
      }
      [scan_input_iterm $inst SI] connect $previous_net
      [scan_input_iterm $inst SE] connect $scan_enable
      set output [scan_input_iterm $inst QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_${chain}_[$inst getId]_qn"]
      }
      set previous_net [$output getNet]
      set previous $inst
    }

    # Replace the tie on scan_out with a buffer from the last flop.
    # Synthesis may have put buffers between the tie and the port. The whole
    # tie tree goes, so that no dangling driver keeps the port's net name.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    set net $port_net
    while {1} {
      set driver [scan_driver $net]
      if {$driver eq "" || ![string match "*dbITerm" $driver]} {
        error "scan: scan_out\[$chain\] is not driven by a tie tree"
      }
      set inst [$driver getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^TIE} $master_name]} {
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $net
        }
        break
      }
      if {![regexp {^BUF} $master_name] || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
        error "scan: scan_out\[$chain\] is not driven by a tie tree"
      }
      set input_net [[scan_input_iterm $inst A] getNet]
      odb::dbInst_destroy $inst
      if {$net ne $port_net} {
        odb::dbNet_destroy $net
      }
      set net $input_net
    }
    set buffer [odb::dbInst_create $block [scan_lib_cell BUFx2 [$previous getMaster]] "scan_out_buffer_$chain"]
    $buffer setLocation {*}[$previous getLocation]
    $buffer setPlacementStatus PLACED
    [scan_input_iterm $buffer A] connect $previous_net
    [scan_input_iterm $buffer Y] connect $port_net
    puts "scan: chain $chain has [llength $order] flops and $latches lockup latches"
  }
}
