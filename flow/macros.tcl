# Macro placement

# Order the instances of one master by the generate indices in their names
# The names differ only in their indices: one index (the data macro s, or the
# bank 4*g+b), or two (the group g and the bank b within it).
proc macro_instances {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [regexp -all -inline {[0-9]+} [string map {\\ {}} [$inst getName]]] $inst]
    }
  }
  if {[llength $found] == 0} {
    error "macros: no instance of $master_name"
  }
  set varying {}
  set count [llength [lindex $found 0 0]]
  for {set position 0} {$position < $count} {incr position} {
    set values {}
    foreach entry $found {
      lappend values [lindex $entry 0 $position]
    }
    if {[llength [lsort -unique $values]] > 1} {
      lappend varying $position
    }
  }
  set ordered {}
  foreach entry $found {
    set index 0
    foreach position $varying {
      set radix [expr {[llength [lsort -unique [lmap other $found {lindex $other 0 $position}]]]}]
      set index [expr {$index * $radix + [lindex $entry 0 $position]}]
    }
    lappend ordered [list $index [lindex $entry 1]]
  }
  set ordered [lsort -integer -index 0 $ordered]
  set indices [lmap entry $ordered {lindex $entry 0}]
  set expected {}
  for {set i 0} {$i < [llength $ordered]} {incr i} {
    lappend expected $i
  }
  if {$indices ne $expected} {
    error "macros: indices of $master_name are $indices, not 0 to [expr {[llength $ordered] - 1}]"
  }
  return [lmap entry $ordered {lindex $entry 1}]
}

proc macro_place {macros index x y orientation} {
  set inst [lindex $macros $index]
  place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation
  odb::dbIntProperty_create $inst pd_index $index
}

set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Data macros along the north edge
# Each pair stands MY then R0, so that both pin edges face the channel between
# them. Pairs meet back to back. The channel leaves 20 um for the port logic
# inside the two halos.
set data_macros [macro_instances $block fakeram7_256x256]
set data_master [[lindex $data_macros 0] getMaster]
set data_width [expr {double([$data_master getWidth]) / $dbu}]
set data_height [expr {double([$data_master getHeight]) / $dbu}]
set data_channel 24.0
set data_pair [expr {2 * $data_width + $data_channel}]
set data_left [expr {$core_left + 0.054 * round(($core_width - 3 * $data_pair) / 2 / 0.054)}]
set data_bottom [expr {$core_top - $data_height}]
for {set pair 0} {$pair < 3} {incr pair} {
  set x [expr {$data_left + $pair * $data_pair}]
  macro_place $data_macros [expr {2 * $pair}] $x $data_bottom MY
  macro_place $data_macros [expr {2 * $pair + 1}] [expr {$x + $data_width + $data_channel}] $data_bottom R0
}

# Syndrome macros along the south edge
# Banks 4g to 4g+3 form group g as two MY and R0 pairs with a channel each.
# The gap between the two pairs of the middle group takes the clock and reset.
set syndrome_macros [macro_instances $block fakeregfile_64x64]
set syndrome_master [[lindex $syndrome_macros 0] getMaster]
set syndrome_width [expr {double([$syndrome_master getWidth]) / $dbu}]
set syndrome_channel 12.0
set clock_gap 12.0
set syndrome_pair [expr {2 * $syndrome_width + $syndrome_channel}]
set syndrome_row [expr {6 * $syndrome_pair + $clock_gap}]
set syndrome_left [expr {$core_left + 0.054 * round(($core_width - $syndrome_row) / 2 / 0.054)}]
for {set pair 0} {$pair < 6} {incr pair} {
  set x [expr {$syndrome_left + $pair * $syndrome_pair + ($pair >= 3 ? $clock_gap : 0.0)}]
  macro_place $syndrome_macros [expr {2 * $pair}] $x $core_bottom MY
  macro_place $syndrome_macros [expr {2 * $pair + 1}] [expr {$x + $syndrome_width + $syndrome_channel}] $core_bottom R0
}
set clock_gap_center [expr {$syndrome_left + 3 * $syndrome_pair + $clock_gap / 2}]

# Keep cells 2 um from every macro
set halo 2.0
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [concat $data_macros $syndrome_macros] {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Limit the data channels to half density, so the 512 data wires of each macro can leave on M4
for {set pair 0} {$pair < 3} {incr pair} {
  set x [expr {$data_left + $pair * $data_pair + $data_width}]
  create_blockage -region [list $x $data_bottom [expr {$x + $data_channel}] $core_top] -max_density 50
}
# Keep logic out of the clock gap
# No macro pins face the gap, and bank logic that the placer put there had to cross
# its macro on M6, which overflowed global routing at the middle of the south edge.
set gap_left [expr {$syndrome_left + 3 * $syndrome_pair}]
set syndrome_top [expr {$core_bottom + double([$syndrome_master getHeight]) / $dbu + $halo}]
create_blockage -region [list $gap_left $core_bottom [expr {$gap_left + $clock_gap}] $syndrome_top]

puts "macros: data row at x [format %.3f $data_left], syndrome row at x [format %.3f $syndrome_left], clock gap at x [format %.3f $clock_gap_center]"
