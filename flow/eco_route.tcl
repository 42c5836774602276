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

# Take the wires off the nets of the cells that an earlier attempt of this stage named
# A pin whose net kept its wires can lose its access point to the new cells beside it,
# and the router then stops with DRT-1231 (three times in signoff-2, once in
# signoff-4). The make recipe then starts the stage again in a new session, and the
# nets of every cell named so far are routed from scratch. Each attempt is a session of
# its own: in signoff-4 a second detailed_route in the session of the failed one began
# with the 462 markers of the first, kept exactly 462 through its six iterations while
# sign-off found none of them, and left 9 nets open.
proc free_cell_nets {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_route: $name, named by DRT-1231, is no instance"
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
set cells_file $::env(PD_WORK)/eco_route_cells.txt
set named {}
if {[file exists $cells_file]} {
  set channel [open $cells_file]
  set named [lsort -unique [split [string trim [read $channel]] "\n"]]
  close $channel
}
foreach cell $named {
  set freed [free_cell_nets $block $cell]
  puts "eco_route: $cell, named by DRT-1231 in an earlier attempt; $freed nets of that cell lose their wires"
  incr unrouted $freed
}

# Route them; on a routed database the router's first iterations take only the nets
# without wires, and the later ones repair the markers
if {$unrouted > 0} {
  if {[catch {detailed_route -output_drc $::env(PD_WORK)/eco_drc.rpt \
                -droute_end_iter $::env(PD_DRT_ECO_END_ITER) -verbose 1} message]} {
    # The error carries only its code; the messages with the pins are in this
    # attempt's log.
    set cells {}
    if {[string match "*DRT-1231*" $message]} {
      flush stdout
      set channel [open $::env(PD_ECO_ROUTE_LOG)]
      foreach line [split [read $channel] "\n"] {
        if {[regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $line -> cell pin]} {
          lappend cells $cell
        }
      }
      close $channel
    }
    if {[llength $cells] == 0} {
      error "eco_route: detailed routing failed: $message"
    }
    set channel [open $cells_file a]
    foreach cell [lsort -unique $cells] {
      puts $channel $cell
      puts "eco_route: DRT-1231 on $cell; the next attempt routes its nets from scratch"
    }
    close $channel
    puts "eco_route: stopped with DRT-1231"
    exit 1
  }
}

# Count the router's markers that are left
set markers 0
if {$unrouted > 0} {
  if {![file exists $::env(PD_WORK)/eco_drc.rpt]} {
    error "eco_route: the router wrote no marker report"
  }
  set channel [open $::env(PD_WORK)/eco_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
puts "eco_route: $markers router markers left after at most $::env(PD_DRT_ECO_END_ITER) iterations"

# Fill the rows again
filler_placement [concat $::tech::fill_cells(LVT) $::tech::fill_cells(RVT) $::tech::fill_cells(SLVT)]
global_connect
check_placement -verbose

write_db $::env(PD_ECO_ODB)
puts "eco_route: wrote $::env(PD_ECO_ODB)"
