# Stronger drivers for long wires at global route
#
# The global-route estimate of a net's wire follows its guides, and the detailed route
# of a few nets is longer than their guides: in signoff-7 an OR3x1 drove 16.1 fF
# extracted against 11.8 fF estimated, which put 29.5 ps on one stage of a path into
# data[2].port.ram_addr[3], and of the 1,985 nets of x1 drivers with more than 8 fF of
# extracted wire, 28 had over 1.2 times their estimate. A capacitance factor per layer
# cannot follow single nets. The delay that such an error adds is the driver's
# resistance times the missing capacitance, so a driver of x1 or less on a long wire
# takes the next larger drive of its function and threshold voltage. That halves the
# stage's share of the error, and the repair that follows sees the new cells.

namespace eval weak_drivers {
  # Drive strength of a cell name: x1 is 1.0, xp5 is 0.5, x1p5 is 1.5
  proc drive_of {name} {
    if {![regexp {^(.+?)x(p?)([0-9]+)(?:p([0-9]+))?_ASAP7_75t_(L|R|SL)$} $name -> base frac whole part vt]} {
      return {}
    }
    if {$frac eq "p"} {
      set drive [expr {double("0.$whole")}]
    } elseif {$part ne ""} {
      set drive [expr {double("$whole.$part")}]
    } else {
      set drive [expr {double($whole)}]
    }
    return [list $base $vt $drive]
  }

  # Signal pin names of a master, sorted
  proc pin_names {master} {
    set names {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend names [$mterm getName]
      }
    }
    return [lsort $names]
  }

  # For each usable combinational master of x1 drive or less, the usable master of the
  # same function, threshold voltage and pins with the next larger drive
  proc stronger_masters {dont_use} {
    set by_function [dict create]
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set name [$master getName]
        if {[$master isSequential] || [$master getType] ne "CORE" || $name in $dont_use} {
          continue
        }
        set parsed [drive_of $name]
        if {$parsed eq {}} {
          continue
        }
        lassign $parsed base vt drive
        dict lappend by_function "$base $vt" [list $drive $master]
      }
    }
    set stronger [dict create]
    dict for {function entries} $by_function {
      set entries [lsort -real -index 0 $entries]
      for {set i 0} {$i < [llength $entries] - 1} {incr i} {
        lassign [lindex $entries $i] drive master
        if {$drive > 1.0} {
          break
        }
        set next [lindex $entries $i+1 1]
        if {[pin_names $master] eq [pin_names $next]} {
          dict set stronger [$master getName] $next
        }
      }
    }
    return $stronger
  }

  # Swap the driver of each signal net with more than limit_ff of estimated wire
  # capacitance at the given scene, where a stronger master exists. Returns the swaps
  # as a list of {instance old_master new_master wire_ff}.
  proc upsize {limit_ff scene dont_use} {
    set stronger [stronger_masters $dont_use]
    set scene_object [sta::find_scene $scene]
    set swaps {}
    set weak_long 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
          break
        }
      }
      if {$driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      set master_name [[$inst getMaster] getName]
      set parsed [drive_of $master_name]
      if {$parsed eq {} || [lindex $parsed 2] > 1.0 || [$inst isFixed]} {
        continue
      }
      set sta_net [sta::find_net [$net getName]]
      if {$sta_net eq "NULL" || $sta_net eq ""} {
        error "weak_drivers: net [$net getName] not found in timing"
      }
      set wire_ff [expr {1e15 * [$sta_net wire_capacitance $scene_object max]}]
      if {$wire_ff <= $limit_ff} {
        continue
      }
      incr weak_long
      if {![dict exists $stronger $master_name]} {
        continue
      }
      set new_master [dict get $stronger $master_name]
      lappend swaps [list [$inst getName] $master_name [$new_master getName] [format %.2f $wire_ff]]
    }
    foreach swap $swaps {
      lassign $swap inst_name - new_name
      set inst [[ord::get_db_block] findInst $inst_name]
      $inst swapMaster [[ord::get_db] findMaster $new_name]
    }
    puts "weak_drivers: $weak_long nets of drivers of x1 or less carry more than $limit_ff fF of wire at $scene; [llength $swaps] drivers take the next larger drive, [expr {$weak_long - [llength $swaps]}] have none"
    return $swaps
  }
}
