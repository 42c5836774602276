# Detailed routing of the nets that the timing ECO changed

set flow_dir [file dirname [info script]]
source $::env(PD_TECH)/tech.tcl
read_db $::env(PD_ECO_REPAIR_ODB)
set_routing_layers -signal $::env(PD_SIGNAL_LAYERS) -clock $::env(PD_CLOCK_LAYERS)
if {![grt::have_routes]} {
  error "eco_route: the database has no global routes"
}

set block [ord::get_db_block]

# Take the wires off every scan-enable net
# Where a kept wire ends on a pin, the router requires an access point of that
# instance's pin there, and the SE pins of SDFHx1 have few: in signoff-3 three
# successive attempts stopped with DRT-1231, each ten to twenty minutes in, on the SE
# pin of a different scan flop whose nets and neighbours the ECO had not changed
# (sched.flipq.update_credit[14], banks[11].synbank.ram_wmask[27],
# egress.egr_tile_ptr[1]); signoff-2 had stopped on two others. All scan-enable
# nets are therefore routed again from their leaf buffers, so that no kept wire ends
# on an SE pin.
set freed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL SCAN} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE" && [string match "SDFH*" [[[$iterm getInst] getMaster] getName]]} {
      odb::dbWire_destroy [$net getWire]
      incr freed
      break
    }
  }
}
puts "eco_route: $freed scan-enable nets lose their wires"

# Count the signal nets without wires
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK RESET SCAN} && [$net getWire] eq "NULL" \
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco_route: $unrouted signal nets without wires"

# Route them; on a routed database the router's first iterations take only the nets
# without wires, and the later ones repair the markers
# A pin whose net kept its wires can lose its access point to the new cells beside it,
# and the router then stops with DRT-1231 (three times in signoff-2). The nets of that
# pin's cell then lose their wires too, and the route starts again, at most four times;
# every such cell is listed, for flow/eco_access.txt.
proc free_cell_nets {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_route: DRT-1231 names $name, which is no instance"
  }
  set freed 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL SCAN RESET} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  return $freed
}
if {$unrouted > 0} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(PD_WORK)/eco_drc.rpt \
                   -droute_end_iter $::env(PD_DRT_ECO_END_ITER) -verbose 1} message]} {
      break
    }
    # The error carries only its code; the messages with the pins are in the stage's
    # log, and every pin named since this attempt began is taken.
    set cells {}
    if {[string match "*DRT-1231*" $message]} {
      flush stdout
      set channel [open $::env(PD_WORK)/eco_route.log]
      set lines [split [read $channel] "\n"]
      close $channel
      set starts [lsearch -all $lines "*Start 0th optimization iteration*"]
      set start [expr {[llength $starts] > 0 ? [lindex $starts end] : 0}]
      foreach line [lrange $lines $start end] {
        if {[regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $line -> cell pin]} {
          lappend cells $cell
        }
      }
    }
    if {$attempt >= 4 || [llength $cells] == 0} {
      error "eco_route: detailed routing failed on attempt $attempt: $message"
    }
    foreach cell [lsort -unique $cells] {
      set freed [free_cell_nets $block $cell]
      puts "eco_route: attempt $attempt stopped with DRT-1231 on $cell; $freed nets of that cell lose their wires"
    }
  }
}

# Fill the rows again
filler_placement [concat $::tech::fill_cells(LVT) $::tech::fill_cells(RVT) $::tech::fill_cells(SLVT)]
global_connect
check_placement -verbose

write_db $::env(PD_ECO_ODB)
puts "eco_route: wrote $::env(PD_ECO_ODB)"
