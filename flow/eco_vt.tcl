# Threshold-voltage ECO on the routed database after the timing ECO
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
puts "eco_vt: $swaps flavour swaps, $slew_swaps of them for slew"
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
