# Threshold-voltage ECO on the routed database after the timing ECO (setup, slew, hold)
#
# The timing ECO repairs on estimates for the nets that it changes, and the routes
# that those nets get are longer: in signoff-3 it ended at +5.0 ps on estimates and
# the extracted database read -5.3 ps at 9 endpoints. This stage reads that database
# with its own extraction and changes only threshold-voltage flavours, which share
# one layout, so no wire moves and the extraction stays valid. On signoff-3's final
# database three such swaps took setup from -5.3 to +5.5 ps with hold unchanged.

set flow_dir [file dirname [info script]]
source $::env(PD_TECH)/tech.tcl
read_db $::env(PD_ECO_ODB)
source $flow_dir/corners.tcl
set ::clock_tree_built 1
source $flow_dir/constraints.tcl
source $::env(PD_TECH)/rc.tcl
source $flow_dir/rc_calibration.tcl
set_dont_use $::tech::dont_use
set_routing_layers -signal $::env(PD_SIGNAL_LAYERS) -clock $::env(PD_CLOCK_LAYERS)
# The global router follows every master swap; without its incremental mode the swap
# stops the session in its callback (SIGSEGV in GlobalRouter::addDirtyNet). The
# global routes are not written back: no net is routed again.
global_route -start_incremental
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PD_ECO_SPEF)
}
report_corner_slack
report_tns -digits 1

set block [ord::get_db_block]
proc flavour_stem {master_name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} stem
  return $stem
}
array set master_before {}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

# Setup: threshold-voltage swaps only
repair_timing -setup -sequence vt_swap -repair_tns 100 -setup_margin $::env(PD_ECO_VT_SETUP_MARGIN)

# Slew: the driver of each pin over the limit takes the SLVT flavour of its cell
# A faster flavour drives its wire with a lower resistance; a pin whose slew the wire
# alone sets stays over, and sign-off lists it.
set db [ord::get_db]
set slew_swaps 0
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_pins {}
foreach line [split $slew_report "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    lappend slew_pins $name
  }
}
puts "eco_vt: [llength $slew_pins] pins over the slew limit before the swaps"
foreach name [lsort -unique $slew_pins] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "eco_vt: slew report names $name, which is no pin or port"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set inst [[sta::sta_to_db_pin $driver] getInst]
    set master_name [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(R|L)$} $master_name]} {
      continue
    }
    set fast_master [$db findMaster "[flavour_stem $master_name]_ASAP7_75t_SL"]
    if {$fast_master eq "NULL"} {
      continue
    }
    $inst swapMaster $fast_master
    incr slew_swaps
    puts "eco_vt: [$inst getName] $master_name -> [$fast_master getName] for the slew at $name"
  }
}

# Hold: slower flavours on the data paths that miss hold at the fast corner
# The timing ECO repairs hold on estimates for the nets that it changes, and their
# routes then move the fast corner's hold slack by a few ps: in signoff-7 the extracted
# database read -2.0 ps before the ECO, whose 5 hold buffers were then routed, and
# -1.3 ps after it. A slower flavour of a cell on such a path adds delay without a
# wire moving. For each endpoint under the margin, the cells that drive its worst hold
# path, the launching register included, are tried from the one with the most setup
# slack down: SLVT takes LVT and LVT takes RVT (the slowest of the kit's three). A
# swap stays only if the endpoint's hold slack rises, the worst setup slack at the
# slow corner stays at or above the smaller of its value before and the setup margin,
# the worst hold slack does not fall below the smaller of its value before and the
# endpoint's new slack, and no pin goes over its slew limit; otherwise it is undone.
set slower_flavour [dict create SL L L R]
proc flavour_of {master_name} {
  regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour
  return $flavour
}
# Slacks in ps: the STA's commands return seconds, pin properties the SDC's ps
proc worst_slack_ps {min_max} {
  return [expr {1e12 * [sta::worst_slack_cmd $min_max]}]
}
proc slew_violations {} {
  return [sta::max_slew_violation_count]
}
proc pin_setup_slack {pin} {
  return [get_property $pin slack_max]
}
proc endpoint_hold_slack {pin} {
  return [get_property $pin slack_min]
}
set hold_margin $::env(PD_ECO_VT_HOLD_MARGIN)
set setup_floor [expr {min([worst_slack_ps max], $::env(PD_ECO_VT_SETUP_MARGIN))}]
set slew_before [slew_violations]
set hold_swaps 0
set hold_undone 0
for {set round 1} {$round <= 5} {incr round} {
  set path_ends [find_timing_paths -path_delay min -scenes fast -group_path_count 200 \
                   -endpoint_path_count 1 -slack_max $hold_margin]
  puts "eco_vt: hold round $round, [llength $path_ends] endpoints under $hold_margin ps at the fast corner"
  if {[llength $path_ends] == 0} {
    break
  }
  # Read the paths before any swap: a swap invalidates the path objects
  set records {}
  foreach path_end $path_ends {
    # The path's pins run from the endpoint back to the launching register's output
    # (its start pin) and on into the clock tree, which stays as it is.
    set path [$path_end path]
    set pins [$path pins]
    set start_index [lsearch -exact $pins [[$path start_path] pin]]
    set cells {}
    foreach pin [lrange $pins 0 $start_index] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {![$iterm isOutputSignal]} {
        continue
      }
      lappend cells [get_full_name $pin] [[$iterm getInst] getName]
    }
    lappend records [get_full_name [$path_end pin]] $cells
  }
  set round_swaps 0
  foreach {end_name cells} $records {
    set end_pin [sta::find_pin $end_name]
    set slack_before [endpoint_hold_slack $end_pin]
    if {$slack_before >= $hold_margin} {
      continue
    }
    set candidates {}
    foreach {pin_name inst_name} $cells {
      set inst [$block findInst $inst_name]
      set master [$inst getMaster]
      set flavour [flavour_of [$master getName]]
      if {![dict exists $slower_flavour $flavour]} {
        continue
      }
      set slower [$db findMaster "[flavour_stem [$master getName]]_ASAP7_75t_[dict get $slower_flavour $flavour]"]
      if {$slower eq "NULL"} {
        continue
      }
      lappend candidates [list [pin_setup_slack [sta::find_pin $pin_name]] $inst $slower]
    }
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      lassign $candidate setup_slack inst slower
      set old_master [$inst getMaster]
      set worst_hold_before [worst_slack_ps min]
      $inst swapMaster $slower
      set slack_after [endpoint_hold_slack $end_pin]
      if {$slack_after > $slack_before && [worst_slack_ps max] >= $setup_floor \
            && [worst_slack_ps min] >= min($worst_hold_before, $slack_after) \
            && [slew_violations] <= $slew_before} {
        incr hold_swaps
        incr round_swaps
        puts [format "eco_vt: %s %s -> %s for hold at %s: %.1f to %.1f ps" [$inst getName] \
                [$old_master getName] [$slower getName] $end_name \
                $slack_before $slack_after]
        set slack_before $slack_after
        if {$slack_after >= $hold_margin} {
          break
        }
      } else {
        $inst swapMaster $old_master
        incr hold_undone
      }
    }
  }
  if {$round_swaps == 0} {
    break
  }
}
puts "eco_vt: $hold_swaps flavour swaps for hold, $hold_undone tried and undone"

# Every change must be a flavour of the same cell
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)]} {
    error "eco_vt: $name is a new instance; this stage may only swap flavours"
  }
  set master_name [[$inst getMaster] getName]
  if {$master_before($name) ne $master_name} {
    if {[flavour_stem $master_before($name)] ne [flavour_stem $master_name]} {
      error "eco_vt: $name changed from $master_before($name) to $master_name, not a flavour swap"
    }
    incr swaps
  }
}
if {[array size master_before] != [llength [$block getInsts]]} {
  error "eco_vt: the instance count changed"
}

report_corner_slack
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
puts "eco_vt: $swaps flavour swaps, $slew_swaps of them for slew and $hold_swaps for hold"
# Apply the swaps to a fresh copy of the routed database
# In this session the incremental global router watches the block, and on it every
# net of a swapped cell lost its wires (9 open nets at sign-off in signoff-4, 13 in
# its rerun, all on the cells that this stage swapped). A swap on a copy that no
# router watches keeps every wire; the copy is written only if no net lost one.
proc count_unwired {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK RESET SCAN} && [$net getWire] eq "NULL" \
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}
set copy [odb::dbDatabase_create]
odb::read_db $copy $::env(PD_ECO_ODB)
set copy_block [[$copy getChip] getBlock]
set unwired_before [count_unwired $copy_block]
set applied 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {$master_before($name) eq $master_name} {
    continue
  }
  set copy_inst [$copy_block findInst $name]
  set copy_master [$copy findMaster $master_name]
  if {$copy_inst eq "NULL" || $copy_master eq "NULL"} {
    error "eco_vt: $name or $master_name is missing from the copy"
  }
  if {[[$copy_inst getMaster] getName] ne $master_before($name)} {
    error "eco_vt: $name of the copy is not $master_before($name)"
  }
  $copy_inst swapMaster $copy_master
  incr applied
}
set unwired_after [count_unwired $copy_block]
puts "eco_vt: $applied swaps applied to a copy of the routed database; signal nets without wires: $unwired_before before, $unwired_after after (this session's own block: [count_unwired $block])"
if {$applied != $swaps || $unwired_after != $unwired_before} {
  error "eco_vt: the copy does not take the swaps cleanly"
}
odb::write_db $copy $::env(PD_ECO_VT_ODB)
puts "eco_vt: wrote $::env(PD_ECO_VT_ODB)"
