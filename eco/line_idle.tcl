# Line-idle count ECO on the frozen final database

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $::env(PD_TECH)/tech.tcl
read_db $::env(PD_FUNCTION_ECO_START)
source $flow_dir/corners.tcl
set ::clock_tree_built 1
source $flow_dir/constraints.tcl
set_routing_layers -signal $::env(PD_SIGNAL_LAYERS) -clock $::env(PD_CLOCK_LAYERS)
set block [ord::get_db_block]
set db [ord::get_db]

# Take the fillers out, then open an incremental global route
remove_fillers
global_route -start_incremental

# Find the registers
# The count's next state becomes its old next state AND buffer_empty, which is the
# patched RTL's added clear term: every other case leaves the old cone's value.
# The database keeps the backslashes of escaped names, so they are dropped here.
proc find_register {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "line_idle: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

set empty_register [find_register $block {ingress.buffer_empty$*}]
set empty_bar_net [[$empty_register findITerm QN] getNet]
puts "line_idle: [$empty_register getName] drives [$empty_bar_net getName] from QN"

set count_registers {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend count_registers [find_register $block "ingress.idle_count\\\[$bit\\\]\$*"]
}
set extra [llength [lsearch -all -inline [lmap inst [$block getInsts] {string map {\\ ""} [$inst getName]}] {ingress.idle_count*}]]
if {$extra != 8} {
  error "line_idle: $extra instances named ingress.idle_count, expected 8"
}

# Make a cell beside an instance
# The netlist's Verilog has one name space for cells and nets, so a new name must be
# free in both.
proc add_cell {block db master_name name beside} {
  if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
    error "line_idle: the name $name is taken"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "line_idle: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lassign [$beside getLocation] x y
  $inst setOrient [$beside getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_net {block name} {
  if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
    error "line_idle: the name $name is taken"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

# Invert QN of buffer_empty once
set changed_nets [list $empty_bar_net]
set inverter [add_cell $block $db INVx2_ASAP7_75t_L eco_line_idle_inverter $empty_register]
set empty_net [add_net $block eco_line_idle_empty]
[$inverter findITerm A] connect $empty_bar_net
[$inverter findITerm Y] connect $empty_net
set new_cells [list $inverter]

# Gate each count bit's next state with it
foreach register $count_registers {
  regexp {idle_count\\?\[(\d+)\\?\]} [$register getName] -> bit
  set d_pin [$register findITerm D]
  set old_net [$d_pin getNet]
  set gate [add_cell $block $db AND2x2_ASAP7_75t_L eco_line_idle_clear_$bit $register]
  set new_net [add_net $block eco_line_idle_next_$bit]
  $d_pin disconnect
  [$gate findITerm A] connect $old_net
  [$gate findITerm B] connect $empty_net
  [$gate findITerm Y] connect $new_net
  $d_pin connect $new_net
  lappend changed_nets $old_net
  lappend new_cells $gate
  puts "line_idle: [$register getName] D now [$new_net getName] = [$old_net getName] AND [$empty_net getName]"
}
global_connect

# Legalize only the new cells, one site clear of their neighbours
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "line_idle: [llength $locked] cells locked, [llength $new_cells] new cells"
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {50 20}
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts "line_idle: [$inst getName] placed at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}

# Take the wires off the nets whose pins changed
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "line_idle: [llength $changed_nets] nets lose their wires"

# Route the changed nets globally, and keep the guides for the detailed router
global_route -end_incremental -congestion_report_file $::env(PD_WORK)/congestion_eco.rpt
write_db $::env(PD_ECO_REPAIR_ODB)
puts "line_idle: wrote $::env(PD_ECO_REPAIR_ODB)"
