# Stage optimism by cause

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set script_file [file normalize [info script]]
set tech_dir [setting PD_TECH build/tech]
set calibration_file [file normalize [file join [file dirname [info script]] .. flow rc_calibration.tcl]]
set sdc_file [setting PD_SDC constraints/scd_func.sdc]
# The routed database before the ECO has the netlist of global route, so the ECO's own
# repair does not count as optimism (see the specification's stage margins).
set routed_odb [setting PD_ROUTE_ODB build/scd/5_2_route.odb]
set routed_spef [setting PD_ROUTE_SPEF build/pd/route.spef]
set stage_odb(place) [setting PD_PLACE_ODB build/scd/3_place.odb]
set stage_odb(cts) [setting PD_CTS_ODB build/scd/4_cts.odb]
set stage_odb(grt) [setting PD_GRT_ODB build/scd/5_1_grt.odb]
set work_dir [setting MARGIN_DIR build/margins]
set csv_file [setting MARGIN_CSV $work_dir/classes.csv]
set summary_file [setting MARGIN_SUMMARY $work_dir/classes.txt]
set endpoint_count [setting MARGIN_PATHS 1000]
set class_limit_ps [setting MARGIN_CLASS_PS 30]

# Test settings
# MARGIN_TEST_ROUTED_ESTIMATE (placement or global_routing) times the database that
# PD_ROUTE_ODB names with that estimate instead of a SPEF, and MARGIN_TEST_STAGES runs
# only the stages it names, so that the script can be tried on a build that has not
# been routed. Every figure is then labelled TEST; make margin-classes clears both.
set test_estimate [setting MARGIN_TEST_ROUTED_ESTIMATE ""]
set stages [setting MARGIN_TEST_STAGES {place cts grt}]
set testing [expr {$test_estimate ne "" || $stages ne {place cts grt}}]

set memory_masters {fakeram7_256x256 fakeregfile_64x64}
set unannotated_limit 10
# The report gives 4 decimals, so its parts add up to its totals within this (ps).
set tolerance_ps 0.05

proc note {message} {
  puts "margin_classes: $message"
}

proc write_result {command} {
  puts $::result_channel $command
}

# Slow corner and functional constraints, as scripts/correlate_stages.tcl
proc load_design {odb_file clock_tree_built} {
  source $::tech_dir/tech.tcl
  note "reading $odb_file"
  read_db $odb_file
  foreach vt {LVT RVT SLVT} {
    foreach lib $::tech::lib_files(WC_$vt) {
      read_liberty $lib
    }
  }
  foreach macro $::memory_masters {
    read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
  }
  set ::clock_tree_built $clock_tree_built
  read_sdc $::sdc_file
  set ::block [ord::get_db_block]
}

# Worst setup slack at a pin in ps, or empty when untimed
proc pin_slack {pin} {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

# Pins on the net of a driver, 1 when it drives nothing, or 0 when the driver cannot be found
# The database escapes brackets in names that STA reports plainly, so the driver is found through STA.
proc driver_pin_count {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 0
  }
  if {[$pin is_top_level_port]} {
    set term [$::block findBTerm $name]
  } else {
    set term [sta::sta_to_db_pin $pin]
  }
  if {$term eq "NULL" || $term eq ""} {
    return 0
  }
  if {[$term getNet] eq "NULL"} {
    return 1
  }
  set net [$term getNet]
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# Paths of a report_checks report in the full format with input pins and nets
# Each path is a dict of its times in ps and its points {pin time driver net cell}. Any
# line that is not understood stops the session, so that no part goes missing unseen.
proc parse_paths {report} {
  set paths {}
  set section none
  foreach line [split $report "\n"] {
    if {[string trim $line] eq "" || [regexp {^-+$} $line] || [regexp {^\s+Delay\s+Time\s+Description$} $line]} {
      continue
    }
    # A long name puts its description on the next line
    if {[regexp {^Startpoint: (\S+)(?: \((.*)\))?$} $line -> name text]} {
      if {$section ne "none"} {
        error "a path ends before its slack: '$line'"
      }
      set path [dict create start_text $text end_text "" launch_edge 0.0 input_delay 0.0 points {} \
        capture_edge "" capture_clock 0.0 uncertainty 0.0 crpr 0.0 setup 0.0 output_delay 0.0]
      set section header
      set wrapped [expr {$text eq "" ? "start_text" : ""}]
      continue
    }
    if {$section eq "none"} {
      if {[regexp {^No paths found} $line]} {
        continue
      }
      error "unparsed report line before a path: '$line'"
    }
    if {$section eq "header"} {
      if {[regexp {^Endpoint: (\S+)(?: \((.*)\))?$} $line -> name text]} {
        dict set path end_text $text
        set wrapped [expr {$text eq "" ? "end_text" : ""}]
      } elseif {$wrapped ne "" && [regexp {^\s+\((.*)\)$} $line -> text]} {
        dict set path $wrapped $text
        set wrapped ""
      } elseif {[regexp {^Path Group: } $line]} {
      } elseif {[regexp {^Path Type: max$} $line]} {
        set section launch
      } else {
        error "unparsed report header line: '$line'"
      }
      continue
    }
    if {[regexp {^\s+(\S+) \(net\)$} $line -> net]} {
      if {$section ne "launch" || ![llength [dict get $path points]]} {
        error "unexpected net line: '$line'"
      }
      set points [dict get $path points]
      lset points end 2 1
      lset points end 3 $net
      dict set path points $points
      continue
    }
    if {![regexp {^\s*(-?[0-9]+\.[0-9]+)?\s+(-?[0-9]+\.[0-9]+) [v^ ] (.+)$} $line -> delay time text]} {
      error "unparsed report line: '$line'"
    }
    switch $section {
      launch {
        if {[regexp {^clock \S+ \((rise|fall) edge\)$} $text]} {
          dict set path launch_edge $time
        } elseif {$text eq "clock source latency" || [regexp {^clock network delay \((ideal|propagated)\)$} $text]} {
        } elseif {$text eq "input external delay"} {
          dict set path input_delay $delay
          dict set path launch_time [expr {$time - $delay}]
        } elseif {$text eq "data arrival time"} {
          dict set path arrival $time
          set section capture
        } elseif {[regexp {^(\S+) \((.+)\)$} $text -> pin cell]} {
          if {![dict exists $path launch_time]} {
            dict set path launch_time [expr {$time - ($delay eq "" ? 0.0 : $delay)}]
          }
          dict lappend path points [list $pin $time 0 "" $cell]
        } else {
          error "unparsed launch line: '$line'"
        }
      }
      capture {
        if {[regexp {^clock \S+ \((rise|fall) edge\)$} $text] || $text eq "max_delay"} {
          dict set path capture_edge $time
        } elseif {$text eq "clock source latency" || [regexp {^clock network delay \((ideal|propagated)\)$} $text]} {
          dict set path capture_clock [expr {[dict get $path capture_clock] + $delay}]
        } elseif {$text eq "clock uncertainty"} {
          dict set path uncertainty $delay
        } elseif {$text eq "clock reconvergence pessimism"} {
          dict set path crpr $delay
        } elseif {$text eq "library setup time"} {
          dict set path setup [expr {-$delay}]
        } elseif {$text eq "output external delay"} {
          dict set path output_delay [expr {-$delay}]
        } elseif {$text eq "data required time"} {
          dict set path required $time
          set section tail
        } elseif {$delay eq "" && [regexp {^\S+ \(.+\)$} $text]} {
        } else {
          error "unparsed capture line: '$line'"
        }
      }
      tail {
        if {[regexp {^slack \((MET|VIOLATED)\)$} $text]} {
          dict set path slack $time
          lappend paths [path_parts $path]
          set section none
        } elseif {$text ni {"data required time" "data arrival time"}} {
          error "unparsed slack line: '$line'"
        }
      }
    }
  }
  if {$section ne "none"} {
    error "report ends inside a path"
  }
  return $paths
}

# Launch and capture clock arrivals, data-path delay and kinds of one parsed path
# The launch arrival is the time at the startpoint less the clock edge and, at an input
# port, less the external delay, so that it is the reference pin's clock arrival there.
proc path_parts {path} {
  dict with path {}
  if {![llength $points] || $capture_edge eq "" || ![info exists launch_time] || ![info exists required] || ![info exists arrival]} {
    error "incomplete path to [lindex $points end 0]"
  }
  set launch_clock [expr {$launch_time - $launch_edge}]
  set data [expr {$arrival - $launch_time - $input_delay}]
  set sum [expr {$capture_edge + $capture_clock + $uncertainty + $crpr - $setup - $output_delay}]
  if {abs($sum - $required) > $::tolerance_ps} {
    error "the parts of the required time at [lindex $points end 0] add up to $sum, not $required"
  }
  if {abs($required - $arrival - $slack) > $::tolerance_ps} {
    error "the slack at [lindex $points end 0] is not the required less the arrival time"
  }
  lassign [lindex $points 0] start - - - start_cell
  lassign [lindex $points end] end - - - end_cell
  if {$start_cell eq "in"} {
    set start_kind input_port
  } elseif {$start_cell in $::memory_masters} {
    set start_kind memory
  } elseif {[regexp {flip-flop|latch} $start_text]} {
    set start_kind register
  } else {
    set start_kind other
  }
  if {$end_cell eq "out"} {
    set end_kind output_port
  } elseif {$end_cell in $::memory_masters} {
    set end_kind memory
  } elseif {[regexp {flip-flop|latch} $end_text]} {
    set end_kind register
  } else {
    set end_kind other
  }
  return [dict create start $start start_kind $start_kind end_kind $end_kind end_cell $end_cell \
    slack $slack launch $launch_clock capture $capture_clock crpr $crpr data $data setup $setup points $points]
}

# Worst setup path to an endpoint, or missing or untimed
# report_checks gives one path for each path group that reaches the pin, so the one
# with the least slack is kept, and it has to match the pin's slack.
proc endpoint_path {end} {
  set pin [sta::find_pin $end]
  if {$pin eq "NULL"} {
    return missing
  }
  set slack [pin_slack $pin]
  if {$slack eq ""} {
    return untimed
  }
  sta::redirect_string_begin
  report_checks -path_delay max -to $pin -format full -fields {input_pins net} -digits 4
  set report [sta::redirect_string_end]
  set worst ""
  foreach path [parse_paths $report] {
    if {$worst eq "" || [dict get $path slack] < [dict get $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    error "no path reported to $end, which has a slack of $slack ps"
  }
  if {abs([dict get $worst slack] - $slack) > $::tolerance_ps} {
    error "the worst path reported to $end has a slack of [dict get $worst slack] ps, the pin $slack ps"
  }
  return $worst
}

# Report the worst path to each endpoint
proc write_paths {role endpoints} {
  set count 0
  foreach end $endpoints {
    write_result [list dict set ::paths($role) $end [endpoint_path $end]]
    incr count
    if {$count % 250 == 0} {
      note "$role: $count of [llength $endpoints] endpoints reported"
    }
  }
}

# Routed session
proc run_routed {} {
  load_design $::routed_odb 1
  if {$::test_estimate eq ""} {
    note "reading $::routed_spef"
    read_spef $::routed_spef

    # Count loaded nets without parasitics
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set unannotated {}
    set floating 0
    foreach line [split $report "\n"] {
      if {![regexp {^\s+(\S+)\s*$} $line -> driver]} {
        continue
      }
      if {[driver_pin_count $driver] == 1} {
        incr floating
      } else {
        lappend unannotated $driver
      }
    }
    note "[llength $unannotated] loaded nets without parasitics, $floating unloaded drivers left out"
    write_result [list set ::unannotated $unannotated]
  } else {
    note "TEST: timing $::routed_odb with the $::test_estimate estimate, not a SPEF"
    source $::tech_dir/rc.tcl
    source $::calibration_file
    set_routing_layers -signal [setting PD_SIGNAL_LAYERS M2-M7] -clock [setting PD_CLOCK_LAYERS M4-M7]
    if {$::test_estimate eq "global_routing" && ![grt::have_routes]} {
      error "$::routed_odb holds no global routes"
    }
    estimate_parasitics -$::test_estimate
  }

  # Worst endpoints
  set path_ends [find_timing_paths -path_delay max -group_path_count $::endpoint_count -endpoint_path_count 1 -sort_by_slack]
  set endpoints {}
  foreach path_end $path_ends {
    set end [get_full_name [$path_end pin]]
    if {[lsearch -exact $endpoints $end] < 0} {
      lappend endpoints $end
    }
    if {[llength $endpoints] >= $::endpoint_count} {
      break
    }
  }
  note "[llength $endpoints] endpoints from [llength $path_ends] path ends"
  write_result [list set ::endpoints $endpoints]
  write_paths routed $endpoints
}

# Stage session
proc run_stage {stage} {
  load_design $::stage_odb($stage) [expr {$stage ne "place"}]
  source $::tech_dir/rc.tcl
  source $::calibration_file
  set_routing_layers -signal [setting PD_SIGNAL_LAYERS M2-M7] -clock [setting PD_CLOCK_LAYERS M4-M7]
  if {$stage eq "grt"} {
    if {![grt::have_routes]} {
      error "$::stage_odb($stage) holds no global routes"
    }
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  write_paths $stage $::endpoints

  # Find the routed paths' cells in this design
  set instances [dict create]
  dict for {end path} $::paths(routed) {
    if {$path in {missing untimed}} {
      continue
    }
    foreach point [dict get $path points] {
      set pin [lindex $point 0]
      set slash [string last / $pin]
      if {$slash > 0} {
        dict set instances [string range $pin 0 [expr {$slash - 1}]] 1
      }
    }
  }
  foreach name [dict keys $instances] {
    set inst [sta::find_instance $name]
    write_result [list dict set ::masters($stage) $name [expr {$inst eq "NULL" ? "" : [[$inst cell] name]}]]
  }
  note "$stage: [dict size $instances] cells of the routed paths looked up"
}

# Sessions
if {[info exists ::env(MARGIN_SESSION)]} {
  set role $::env(MARGIN_SESSION)
  set result_channel [open $work_dir/paths_$role.tcl.part w]
  if {$role eq "routed"} {
    run_routed
  } else {
    set ::paths(routed) [dict create]
    source $work_dir/paths_routed.tcl
    run_stage $role
  }
  close $result_channel
  file rename -force $work_dir/paths_$role.tcl.part $work_dir/paths_$role.tcl
  note "$role session done"
  exit 0
}

proc finish {verdict summary} {
  puts "margin classes: $verdict $summary"
  exit [expr {$verdict eq "FAIL" ? 1 : 0}]
}

proc give_up {message} {
  note "FAIL $message"
  finish FAIL "($message)"
}

# Check the inputs
set inputs [list $tech_dir/tech.tcl $tech_dir/rc.tcl $calibration_file $sdc_file $routed_odb]
if {$test_estimate eq ""} {
  lappend inputs $routed_spef
} elseif {$test_estimate ni {placement global_routing}} {
  give_up "MARGIN_TEST_ROUTED_ESTIMATE must be placement or global_routing, not '$test_estimate'"
}
foreach stage $stages {
  if {$stage ni {place cts grt}} {
    give_up "MARGIN_TEST_STAGES names an unknown stage '$stage'"
  }
  lappend inputs $stage_odb($stage)
}
foreach file $inputs {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}
if {![string is integer -strict $endpoint_count] || $endpoint_count < 1} {
  give_up "MARGIN_PATHS must be a positive count, not '$endpoint_count'"
}
if {$endpoint_count < 1000} {
  note "comparing $endpoint_count endpoints, so the run fails: it needs 1,000"
}
if {![string is double -strict $class_limit_ps]} {
  give_up "MARGIN_CLASS_PS must be a number, not '$class_limit_ps'"
}
if {![file executable /usr/bin/time]} {
  give_up "/usr/bin/time is missing (Debian package time)"
}
if {$testing} {
  note "TEST run: routed stand-in $routed_odb with [expr {$test_estimate eq "" ? "$routed_spef" : "the $test_estimate estimate"}], stages $stages"
}
file mkdir $work_dir

# Run each design in a session of its own
# A session holds the whole block, and the detailed router of a build beside it needs
# nearly all of this machine's memory, so a session starts only with 10 GiB free.
set free_limit_gib [setting MARGIN_FREE_GIB 10]
foreach role [concat routed $stages] {
  set channel [open /proc/meminfo]
  regexp {MemAvailable:\s+([0-9]+) kB} [read $channel] -> available_kb
  close $channel
  if {$available_kb < $free_limit_gib * 1048576} {
    give_up [format "only %.1f GiB of memory free before the %s session, under %s GiB" [expr {$available_kb / 1048576.0}] $role $free_limit_gib]
  }
  file delete -force $work_dir/paths_$role.tcl
  set log $work_dir/paths_$role.log
  set time_file $work_dir/paths_$role.time
  note "timing the $role design, log in $log"
  set ::env(MARGIN_SESSION) $role
  set failed [catch {exec /usr/bin/time -f "%M %e" -o $time_file \
    openroad -no_init -no_splash -threads [ord::thread_count] -exit $script_file > $log 2>@1}]
  unset ::env(MARGIN_SESSION)
  if {$failed || ![file exists $work_dir/paths_$role.tcl]} {
    set channel [open $log]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    puts [join [lrange $lines end-15 end] "\n"]
    give_up "the $role session failed"
  }
  set channel [open $time_file]
  lassign [lindex [split [string trim [read $channel]] "\n"] end] peak_kb seconds
  close $channel
  note [format "%s session took %.0f s, peak %.2f GiB resident" $role $seconds [expr {$peak_kb / 1048576.0}]]
}
set endpoints {}
set unannotated {}
foreach role [concat routed $stages] {
  set paths($role) [dict create]
  set masters($role) [dict create]
  source $work_dir/paths_$role.tcl
}
set failures {}

# Check annotation and counts
foreach driver [lrange $unannotated 0 9] {
  note "no parasitics on the net of $driver"
}
if {[llength $unannotated] > $unannotated_limit} {
  lappend failures "[llength $unannotated] loaded nets have no parasitics, over $unannotated_limit"
}
if {[llength $endpoints] < $endpoint_count} {
  lappend failures "the routed design has [llength $endpoints] constrained endpoints, not $endpoint_count"
}

# Kind of a cell by its name
# Repair names its buffers by purpose and number; buffer_ports names the port buffers
# input<n> and output<n>, and flow/place.tcl and flow/scan.tcl name the static inputs'
# and the chains' buffers, to which insert_buffer may add a number.
proc cell_kind {name} {
  foreach {kind pattern} {
    hold {^hold[0-9]+$}
    port_buffer {^(input|output)[0-9]+$|_input_buffer[0-9]*$|^scan_out_buffer_[0-9]+$}
    repair_buffer {^(wire|split|max_cap|max_length|rebuffer|load_slew|gain|buffer)[0-9]+$}
    clone {^clone_}
    clock_buffer {^(clkbuf|delaybuf|clkload)}
    scan_enable {^scan_enable_}
  } {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  regsub {[0-9_]+$} $name "" stem
  return [expr {$stem in {"" "_"} ? "other" : "other:$stem"}]
}

# Stage at which a routed cell first appears
proc added_at {name} {
  foreach stage {place cts grt} {
    if {$stage ni $::stages} {
      return unknown
    }
    if {[dict get $::masters($stage) $name] ne ""} {
      return $stage
    }
  }
  return route
}

# Instance of a pin, empty for a port
proc pin_instance {pin} {
  set slash [string last / $pin]
  return [expr {$slash > 0 ? [string range $pin 0 [expr {$slash - 1}]] : ""}]
}

# Points at which a stage of a path begins: the startpoint and each cell input
proc stage_starts {points} {
  set starts [dict create]
  set index 0
  foreach point $points {
    lassign $point pin time driver
    if {$index == 0 || !$driver} {
      dict set starts $pin [list $index $time]
    }
    incr index
  }
  return $starts
}

# Compare the stage path with the routed one, stage by stage
# Stages run between pins that both paths pass, so a buffer that only the routed path
# has falls inside the stage that it splits. Gives whether the pins are the same, the
# largest stage difference (routed less stage delay) with the stage path's net in it, and
# the difference of the stages with cells added after the stage, by cell kind and stage.
proc compare_stages {stage stage_points routed_points} {
  set same [expr {[lmap point $stage_points {lindex $point 0}] eq [lmap point $routed_points {lindex $point 0}]}]
  set stage_starts [stage_starts $stage_points]
  set common {}
  set last_index -1
  dict for {pin entry} [stage_starts $routed_points] {
    if {[dict exists $stage_starts $pin] && [lindex [dict get $stage_starts $pin] 0] > $last_index} {
      lappend common $pin [lindex $entry 0] [lindex $entry 1] {*}[dict get $stage_starts $pin]
      set last_index [lindex [dict get $stage_starts $pin] 0]
    }
  }
  set worst ""
  set worst_net ""
  set added [dict create]
  foreach {pin routed_index routed_time stage_index stage_time} $common \
      {next next_routed_index next_routed_time next_stage_index next_stage_time} [lrange $common 5 end] {
    if {$next eq ""} {
      break
    }
    set difference [expr {($next_routed_time - $routed_time) - ($next_stage_time - $stage_time)}]
    if {$worst eq "" || $difference > $worst} {
      set worst $difference
      set worst_net ""
      foreach point [lrange $stage_points $stage_index $next_stage_index] {
        if {[lindex $point 2]} {
          set worst_net [lindex $point 3]
          break
        }
      }
    }
    set delays [dict create]
    set segment [lrange $routed_points $routed_index $next_routed_index]
    for {set i 1} {$i < [llength $segment] - 1} {incr i} {
      lassign [lindex $segment $i] point_pin time driver
      set inst [pin_instance $point_pin]
      if {$driver || $inst eq "" || [dict get $::masters($stage) $inst] ne ""} {
        continue
      }
      # Take an added cell's delay to the next cell input
      for {set following [expr {$i + 1}]} {[lindex $segment $following 2]} {incr following} {}
      set kind "[cell_kind $inst]@[added_at $inst]"
      set delay [expr {[lindex $segment $following 1] - $time}]
      dict set delays $kind [expr {([dict exists $delays $kind] ? [dict get $delays $kind] : 0.0) + $delay}]
    }

    # Share the segment's difference among the kinds of added cell by their delays
    set total [tcl::mathop::+ 0.0 {*}[dict values $delays]]
    dict for {kind delay} $delays {
      set share [expr {$total > 0 ? $difference * $delay / $total : $difference / [dict size $delays]}]
      dict set added $kind [expr {([dict exists $added $kind] ? [dict get $added $kind] : 0.0) + $share}]
    }
  }
  return [list $same $worst $worst_net $added]
}

# Port buffers on a path, by name
# Hold repair may put buffers between a port and its port buffer, so the cell next to
# the port is not taken for it.
proc port_buffers {points} {
  set buffers {}
  foreach point $points {
    set inst [pin_instance [lindex $point 0]]
    if {$inst ne "" && $inst ni $buffers && [cell_kind $inst] eq "port_buffer"} {
      lappend buffers $inst
    }
  }
  return $buffers
}

# Class names
set class_names {
  port "port paths and their port buffers"
  memory_read "memory read paths"
  memory_write "memory write paths"
  clock_ideal "clock arrival: ideal clock at placement against the built tree"
  clock_tree "clock arrival: the tree's delays differ when routed"
  hold@grt "hold buffers added at global route"
  repair_buffer@grt "nets buffered by global route's repair"
  hold@cts "hold buffers added at the clock tree"
  repair_buffer@cts "nets buffered by the clock tree's repair"
  wire "wires slower when routed (same cells)"
  other_path "another worst path at the stage"
  setup "library setup time at the endpoint"
}

# Class and dominant cause of one stage's optimism at an endpoint
# The cause is the largest of the clock arrivals, the stages with cells added later (by
# kind and stage), the rest of the data path and the setup time. Port and memory paths
# form classes of their own whatever their cause, since their budgets and clock
# branches differ from the registers'; other paths take their cause as their class.
proc classify {stage record} {
  dict with record {}
  set causes [dict create clock [expr {$launch + $capture + $crpr}] setup $setup]
  set rest $data
  dict for {kind difference} $added {
    dict set causes $kind $difference
    set rest [expr {$rest - $difference}]
  }
  dict set causes wire $rest
  set cause [lindex [lsort -real -decreasing -stride 2 -index 1 $causes] 0]
  if {$cause eq "clock"} {
    set cause [expr {$stage eq "place" ? "clock_ideal" : "clock_tree"}]
  } elseif {$cause eq "wire" && $start ne $routed_start} {
    set cause other_path
  }
  if {$start_kind eq "input_port" || $routed_start_kind eq "input_port" || $end_kind eq "output_port"} {
    return [list port $cause]
  }
  if {$start_kind eq "memory" || $routed_start_kind eq "memory"} {
    return [list memory_read $cause]
  }
  if {$end_kind eq "memory"} {
    return [list memory_write $cause]
  }
  return [list $cause $cause]
}

# Compare each stage with the routed path
set records [dict create]
proc stage_records {stage} {
  return [expr {[dict exists $::records $stage] ? [dict get $::records $stage] : {}}]
}
set lost [dict create]
set routed_rows [dict create]
foreach end $endpoints {
  set routed [dict get $paths(routed) $end]
  if {$routed in {missing untimed}} {
    dict lappend lost routed "$end ($routed)"
    continue
  }
  set grt_cells {}
  foreach point [dict get $routed points] {
    set inst [pin_instance [lindex $point 0]]
    if {$inst ne "" && "grt" in $stages && "cts" in $stages
        && [dict get $masters(grt) $inst] ne "" && [dict get $masters(cts) $inst] eq ""} {
      lappend grt_cells [cell_kind $inst]:$inst
    }
  }
  dict set routed_rows $end [dict merge $routed [dict create grt_cells [lsort -unique $grt_cells]]]
  foreach stage $stages {
    set path [dict get $paths($stage) $end]
    if {$path in {missing untimed}} {
      dict lappend lost $stage "$end ($path)"
      continue
    }
    set optimism [expr {[dict get $path slack] - [dict get $routed slack]}]
    set parts [dict create \
      launch [expr {[dict get $routed launch] - [dict get $path launch]}] \
      capture [expr {[dict get $path capture] - [dict get $routed capture]}] \
      crpr [expr {[dict get $path crpr] - [dict get $routed crpr]}] \
      data [expr {[dict get $routed data] - [dict get $path data]}] \
      setup [expr {[dict get $routed setup] - [dict get $path setup]}]]
    set other [expr {$optimism - [tcl::mathop::+ {*}[dict values $parts]]}]
    lassign [compare_stages $stage [dict get $path points] [dict get $routed points]] same worst worst_net added
    set new_cells [dict create]
    foreach point [dict get $routed points] {
      set inst [pin_instance [lindex $point 0]]
      if {$inst ne "" && [dict get $masters($stage) $inst] eq ""} {
        dict set new_cells $inst "[cell_kind $inst]@[added_at $inst]"
      }
    }
    set new_cells [dict values $new_cells]
    set record [dict merge $parts [dict create optimism $optimism slack [dict get $path slack] other $other \
      start [dict get $path start] start_kind [dict get $path start_kind] end_kind [dict get $routed end_kind] \
      routed_start [dict get $routed start] routed_start_kind [dict get $routed start_kind] \
      port_buffers [port_buffers [dict get $path points]] same $same worst $worst worst_net $worst_net \
      added $added new_cells $new_cells]]
    lassign {"" ""} class cause
    if {$optimism > $class_limit_ps} {
      lassign [classify $stage $record] class cause
    }
    dict set record class $class
    dict set record cause $cause
    dict set records $stage $end $record
  }
}
foreach role [concat routed $stages] {
  if {[dict exists $lost $role]} {
    note "$role: [llength [dict get $lost $role]] endpoints not compared, such as [lindex [dict get $lost $role] 0]"
  }
}

# Write the table
proc figure {value} {
  if {$value eq ""} {
    return ""
  }
  return [format %.2f [expr {abs($value) < 0.005 ? 0.0 : $value}]]
}
proc counted {items} {
  set counts [dict create]
  foreach item $items {
    dict incr counts $item
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $counts]
  return [join [lmap {item count} $ranked {expr {$count > 1 ? "$item*$count" : $item}}] " "]
}
set csv [open $csv_file w]
set header {endpoint end_kind end_cell routed_slack_ps routed_start routed_start_kind routed_launch_ps routed_capture_ps routed_crpr_ps routed_data_ps routed_setup_ps routed_grt_cells}
foreach stage $stages {
  foreach column {slack_ps optimism_ps start start_kind launch_ps capture_ps crpr_ps data_ps setup_ps other_ps port_buffers new_cells same_pins worst_stage_ps worst_stage_net class cause} {
    lappend header ${stage}_$column
  }
}
puts $csv [join $header ,]
dict for {end routed} $routed_rows {
  set row [list "\"$end\"" [dict get $routed end_kind] [dict get $routed end_cell] [figure [dict get $routed slack]] \
    "\"[dict get $routed start]\"" [dict get $routed start_kind]]
  foreach part {launch capture crpr data setup} {
    lappend row [figure [dict get $routed $part]]
  }
  lappend row "\"[join [dict get $routed grt_cells] " "]\""
  foreach stage $stages {
    if {![dict exists $records $stage $end]} {
      lappend row {*}[lrepeat 17 ""]
      continue
    }
    set record [dict get $records $stage $end]
    lappend row [figure [dict get $record slack]] [figure [dict get $record optimism]] \
      "\"[dict get $record start]\"" [dict get $record start_kind]
    foreach part {launch capture crpr data setup other} {
      lappend row [figure [dict get $record $part]]
    }
    lappend row "\"[dict get $record port_buffers]\"" "\"[counted [dict get $record new_cells]]\"" \
      [expr {[dict get $record same] ? "yes" : "no"}] [figure [dict get $record worst]] \
      "\"[dict get $record worst_net]\"" [dict get $record class] [dict get $record cause]
  }
  puts $csv [join $row ,]
}
close $csv
note "per-endpoint parts in $csv_file"

# Mean, 99th percentile and worst of a list of optimisms
proc spread {values} {
  if {![llength $values]} {
    return {"" "" ""}
  }
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set rank [expr {int(ceil(0.99 * $count)) - 1}]
  return [list [expr {[tcl::mathop::+ 0.0 {*}$sorted] / $count}] [lindex $sorted $rank] [lindex $sorted end]]
}
proc spread_text {values} {
  lassign [spread $values] mean percentile worst
  if {$mean eq ""} {
    return [format "%-23s" "   none"]
  }
  return [format "%+7.1f %+7.1f %+7.1f" $mean $percentile $worst]
}
proc breakdown {record} {
  return [format "launch %+.1f capture %+.1f crpr %+.1f data %+.1f setup %+.1f other %+.1f" \
    {*}[lmap part {launch capture crpr data setup other} {dict get $record $part}]]
}

# Summarize by stage and class
set lines {}
if {$testing} {
  lappend lines "TEST RUN, not a routed comparison: routed stand-in $routed_odb with [expr {$test_estimate eq "" ? $routed_spef : "the $test_estimate estimate"}], stages $stages"
}
lappend lines "Stage optimism (stage slack less routed slack, ps) at the [llength $endpoints] worst routed setup endpoints"
lappend lines "routed: $routed_odb[expr {$test_estimate eq "" ? " with $routed_spef" : " (TEST: $test_estimate estimate)"}]"
lappend lines "Parts are shares of the optimism, positive where the stage is optimistic: launch and capture"
lappend lines "clock arrival, CRPR, data-path delay, setup time, and other (edges, uncertainty, external delays)."
lappend lines ""
lappend lines "stage  compared     mean     p99   worst"
set summary {}
foreach stage $stages {
  set values [lmap record [dict values [stage_records $stage]] {dict get $record optimism}]
  lappend lines [format "%-5s  %8d  %s" $stage [llength $values] [spread_text $values]]
  lassign [spread $values] mean percentile worst
  lappend summary [expr {$mean eq "" ? "$stage none" : [format "%s mean %+.1f p99 %+.1f worst %+.1f ps" $stage $mean $percentile $worst]}]
  if {[llength $values] < max(1000, $endpoint_count)} {
    lappend failures "$stage: [llength $values] endpoints compared, fewer than [expr {max(1000, $endpoint_count)}]"
  }
}

foreach stage $stages {
  set ranked [lsort -real -decreasing -stride 2 -index 1 [concat {*}[dict values [dict map {end record} [stage_records $stage] {
    list $end [dict get $record optimism]
  }]]]]
  foreach {end optimism} [lrange $ranked 0 5] {
    set record [dict get $records $stage $end]
    lappend lines [format "%-5s  %+7.1f at %s from %s (%s)" $stage $optimism $end [dict get $record start] [dict get $record start_kind]]
    lappend lines "         [breakdown $record]"
  }
}

lappend lines ""
lappend lines "Classes: endpoints over +$class_limit_ps ps at a stage, each under its dominant cause"
set classes {}
foreach stage $stages {
  dict for {end record} [stage_records $stage] {
    if {[dict get $record class] ne ""} {
      dict lappend members($stage) [dict get $record class] $end
      if {[dict get $record class] ni $classes} {
        lappend classes [dict get $record class]
      }
    }
  }
}
foreach stage $stages {
  if {![info exists members($stage)]} {
    lappend lines "$stage: none over +$class_limit_ps ps"
    continue
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 [dict map {class ends} $members($stage) {llength $ends}]]
  foreach {class count} $ranked {
    set ends [dict get $members($stage) $class]
    set values [lmap end $ends {dict get $records $stage $end optimism}]
    set worst_end [lindex [lsort -real -decreasing -stride 2 -index 1 [concat {*}[lmap end $ends {list $end [dict get $records $stage $end optimism]}]]] 0]
    set record [dict get $records $stage $worst_end]
    set name [expr {[dict exists $class_names $class] ? [dict get $class_names $class] : "cells of kind $class"}]
    set means [lmap part {launch capture crpr data setup other} {
      expr {[tcl::mathop::+ 0.0 {*}[lmap end $ends {dict get $records $stage $end $part}]] / $count}
    }]
    lappend lines [format "%-5s %-20s %4d  mean %+6.1f  worst %+6.1f  %s" $stage $class $count \
      [expr {[tcl::mathop::+ 0.0 {*}$values] / $count}] [lindex [lsort -real $values] end] $name]
    lappend lines [format "      mean parts: launch %+.1f capture %+.1f crpr %+.1f data %+.1f setup %+.1f other %+.1f" {*}$means]
    set shares [dict create]
    foreach end $ends {
      dict for {kind difference} [dict get $records $stage $end added] {
        dict set shares $kind [expr {([dict exists $shares $kind] ? [dict get $shares $kind] : 0.0) + $difference / $count}]
      }
    }
    lappend lines "      causes: [counted [lmap end $ends {dict get $records $stage $end cause}]]"
    if {[dict size $shares]} {
      lappend lines "      mean data share of the stages with cells added later: [join [lmap {kind share} $shares {format "%s %+.1f" $kind $share}] ", "]"
    }
    lappend lines "      worst $worst_end from [dict get $record start] ([dict get $record start_kind]; routed from [dict get $record routed_start])"
    lappend lines "      [breakdown $record]"
    set detail "same pins [expr {[dict get $record same] ? "yes" : "no"}]"
    if {[dict get $record worst] ne ""} {
      append detail [format ", largest stage difference %+.1f ps on net %s" [dict get $record worst] [dict get $record worst_net]]
    }
    if {[llength [dict get $record port_buffers]]} {
      append detail ", port buffers [join [dict get $record port_buffers] " "]"
    }
    if {[llength [dict get $record new_cells]]} {
      append detail ", routed cells added later: [counted [dict get $record new_cells]]"
    }
    lappend lines "      $detail"
  }
}

lappend lines ""
lappend lines "Without each class: mean, p99 and worst of the remaining endpoints (endpoints removed)"
set heading [format "%-20s" class]
foreach stage $stages {
  append heading [format "  %-30s" "$stage: mean     p99   worst"]
}
lappend lines $heading
foreach class [concat all $classes] {
  set line [format "%-20s" [expr {$class eq "all" ? "(none removed)" : $class}]]
  foreach stage $stages {
    set kept {}
    set removed 0
    dict for {end record} [stage_records $stage] {
      if {$class ne "all" && [dict get $record class] eq $class} {
        incr removed
      } else {
        lappend kept [dict get $record optimism]
      }
    }
    append line [format "  %s (%4d)" [spread_text $kept] $removed]
  }
  lappend lines $line
}

set channel [open $summary_file w]
puts $channel [join $lines "\n"]
close $channel
foreach line $lines {
  puts $line
}
note "summary in $summary_file"

# Verdict
foreach failure $failures {
  note "FAIL $failure"
}
if {[llength $failures]} {
  finish FAIL [join $summary ", "]
}
finish [expr {$testing ? "TEST" : "done"}] [join $summary ", "]
