# Pin placement

# Put one pin on the track of its layer nearest to the wanted position
proc pin_place {block name layer_name edge position} {
  set tech_layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $tech_layer]
  set dbu [$block getDbUnitsPerMicron]
  set wanted [expr {round($position * $dbu)}]
  set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
  set nearest [lindex $tracks [expr {max(0, [lsearch -integer -sorted -bisect $tracks $wanted])}]]
  set width [expr {double([$tech_layer getWidth]) / $dbu}]
  set die [$block getDieArea]
  switch $edge {
    west {
      set location [list [expr {double([$die xMin]) / $dbu}] [expr {double($nearest) / $dbu}]]
      set size [list 0.2 $width]
    }
    east {
      set location [list [expr {double([$die xMax]) / $dbu}] [expr {double($nearest) / $dbu}]]
      set size [list 0.2 $width]
    }
    south {
      set location [list [expr {double($nearest) / $dbu}] [expr {double([$die yMin]) / $dbu}]]
      set size [list $width 0.2]
    }
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary -placed_status
}

# Spread a group of pins evenly between two positions, alternating two layers
proc pin_spread {block names layers edge low high} {
  set count [llength $names]
  set pitch [expr {($high - $low) / $count}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    pin_place $block $name $layer $edge [expr {$low + ($index + 0.5) * $pitch}]
    incr index
  }
  puts [format "pins: %d on the %s edge from %.1f to %.1f um, %.2f um apart" $count $edge $low $high $pitch]
}

proc pin_bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set core_right [expr {$core_left + $core_width}]

# Keep the log to one line a group
suppress_message PPL 70

# Ingress on the west edge
set ingress_pins [concat [pin_bus ing_data 128] ing_valid ing_sync ing_credit]
pin_spread $block $ingress_pins {M4 M6} west [expr {$core_bottom + 1.0}] [expr {$core_top - 1.0}]

# Egress on the east edge
set egress_pins [concat [pin_bus egr_data 128] egr_valid egr_ready]
pin_spread $block $egress_pins {M4 M6} east [expr {$core_bottom + 1.0}] [expr {$core_top - 1.0}]

# APB west of the syndrome macros
set apb_pins [concat pclk presetn psel penable pwrite [pin_bus paddr 12] [pin_bus pwdata 32] [pin_bus pstrb 4] \
  [pin_bus pprot 3] [pin_bus prdata 32] pready pslverr]
pin_spread $block $apb_pins {M5 M7} south [expr {$core_left + 2.0}] [expr {$syndrome_left - 4.0}]

# Scan and test east of the syndrome macros
set test_pins [concat scan_en test_mode [pin_bus scan_in 8] [pin_bus scan_out 8]]
pin_spread $block $test_pins {M5 M7} south [expr {$syndrome_left + $syndrome_row + 4.0}] [expr {$core_right - 2.0}]

# Clock and reset in the gap of the syndrome row
pin_place $block clk M7 south [expr {$clock_gap_center - 1.0}]
pin_place $block rst_n M5 south [expr {$clock_gap_center + 1.0}]

# Fail on any port left without a pin
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    error "pins: port [$bterm getName] has no pin"
  }
}
