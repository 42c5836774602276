# Global-route RC against extraction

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
set grt_odb [setting PD_GRT_ODB build/scd/5_1_grt.odb]
# The routed database before the ECO has the netlist of global route, so both sessions
# time one netlist, each with its own parasitics.
set final_odb [setting PD_ROUTE_ODB build/scd/5_2_route.odb]
set final_spef [setting PD_ROUTE_SPEF build/pd/route.spef]
set work_dir [setting CORR_DIR build/corr]
set csv_file [setting CORR_RC_CSV $work_dir/rc.csv]
set path_count [setting CORR_PATHS 1000]

# Limits
set mean_limit_pct 5.0
set optimistic_limit_ps 20.0
# Allow a few unannotated nets, lost pairs and changed instances, and name the first of them.
set unannotated_limit 10
set lost_limit 10

proc note {message} {
  puts "correlate_rc: $message"
}

proc write_result {command} {
  puts $::result_channel $command
}

# Slow corner, functional constraints, post-tree clocks
proc load_design {odb_file} {
  source $::tech_dir/tech.tcl
  note "reading $odb_file"
  read_db $odb_file
  foreach vt {LVT RVT SLVT} {
    foreach lib $::tech::lib_files(WC_$vt) {
      read_liberty $lib
    }
  }
  foreach macro {fakeram7_256x256 fakeregfile_64x64} {
    read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
  }
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
}

# Startpoint, arrivals in ps and nets of one path end
proc path_record {path_end} {
  set path [$path_end path]
  set start_path [$path start_path]
  set start_pin [$start_path pin]
  set pins [$path pins]
  set start_index [lsearch -exact $pins $start_pin]
  set nets {}
  foreach pin [lrange $pins 0 $start_index] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set net [$pin net]
    if {$net ne "NULL"} {
      lappend nets [[sta::sta_to_db_net $net] getName]
    }
  }
  return [dict create \
    start [get_full_name $start_pin] \
    start_arrival [expr {1e12 * [$start_path arrival]}] \
    end_arrival [expr {1e12 * [$path arrival]}] \
    slack [expr {1e12 * [$path_end slack]}] \
    nets [lsort -unique $nets]]
}

# Signal pins of a net
proc pin_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# Instances that drive or load a signal net
proc connected_instances {} {
  set names {}
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend names [$inst getName] [list [[$inst getMaster] getName] [[$inst getMaster] getType]]
        break
      }
    }
  }
  return $names
}

# Routed wire length by layer, in um
proc routed_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set iterator [odb::new_dbWirePathItr]
  set wire_path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $wire_path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      dict incr lengths [[$path_shape cget -layer] getName] [$shape getLength]
    }
  }
  odb::delete_dbWirePathItr $iterator
  odb::delete_dbWirePath $wire_path
  odb::delete_dbWirePathShape $path_shape
  return [dict map {layer length} $lengths {expr {double($length) / $::dbu}}]
}

# Global-route guide length by layer, in um
# A guide covers the gcells of one segment, so its length is the long side less one gcell.
proc guide_lengths {net} {
  set lengths [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
    dict incr lengths [[$guide getLayer] getName] $length
  }
  return [dict map {layer length} $lengths {expr {double($length) / $::dbu}}]
}

# Nets on the compared paths, with their pins and lengths by layer
proc write_nets {nets kind} {
  foreach name $nets {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      write_result [list dict set ::nets_$kind $name missing]
      continue
    }
    set lengths [expr {$kind eq "extracted" ? [routed_lengths $net] : [guide_lengths $net]}]
    write_result [list dict set ::nets_$kind $name [list pins [pin_count $net] lengths $lengths]]
  }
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
  return [pin_count [$term getNet]]
}

# Extracted session
proc run_extracted {} {
  load_design $::final_odb
  note "reading $::final_spef"
  read_spef $::final_spef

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

  # Worst path to each of the worst endpoints
  set path_ends [find_timing_paths -path_delay max -group_path_count $::path_count -endpoint_path_count 1 -sort_by_slack]
  set records {}
  set seen [dict create]
  foreach path_end $path_ends {
    set end [get_full_name [$path_end pin]]
    if {[dict exists $seen $end]} {
      continue
    }
    dict set seen $end 1
    lappend records $end [path_record $path_end]
    if {[dict size $seen] >= $::path_count} {
      break
    }
  }
  note "[dict size $seen] endpoints from [llength $path_ends] path ends"

  set all_nets {}
  foreach {end record} $records {
    write_result [list lappend ::paths $end $record]
    lappend all_nets {*}[dict get $record nets]
  }
  write_nets [lsort -unique $all_nets] extracted
  write_result [list set ::instances_extracted [connected_instances]]
}

# Global-route session
proc run_grt {paths} {
  load_design $::grt_odb
  if {![grt::have_routes]} {
    error "$::grt_odb holds no global routes"
  }
  source $::tech_dir/rc.tcl
  source $::calibration_file
  set_routing_layers -signal [setting PD_SIGNAL_LAYERS M2-M7] -clock [setting PD_CLOCK_LAYERS M4-M7]
  estimate_parasitics -global_routing

  # Find the worst path of each pair
  set records {}
  set count 0
  foreach {end reference} $paths {
    incr count
    if {$count % 200 == 0} {
      note "$count paths searched"
    }
    set start [dict get $reference start]
    set end_pin [sta::find_pin $end]
    set start_pin [sta::find_pin $start]
    if {$end_pin eq "NULL"} {
      write_result [list dict set ::lost $end "endpoint missing"]
      continue
    }
    if {$start_pin eq "NULL"} {
      write_result [list dict set ::lost $end "startpoint $start missing"]
      continue
    }
    set found ""
    foreach path_end [find_timing_paths -path_delay max -to $end_pin -group_path_count 1 -endpoint_path_count 1] {
      if {[get_full_name [[[$path_end path] start_path] pin]] eq $start} {
        set found [path_record $path_end]
      }
    }
    if {$found eq ""} {
      foreach path_end [find_timing_paths -path_delay max -from $start_pin -to $end_pin -group_path_count 1 -endpoint_path_count 1] {
        set found [path_record $path_end]
      }
    }
    if {$found eq ""} {
      write_result [list dict set ::lost $end "no path from $start"]
      continue
    }
    lappend records $end $found
  }

  foreach {end record} $records {
    write_result [list dict set ::grt_paths $end $record]
  }
  set all_nets {}
  foreach {end reference} $paths {
    lappend all_nets {*}[dict get $reference nets]
  }
  write_nets [lsort -unique $all_nets] grt
  write_result [list set ::instances_grt [connected_instances]]
}

# Sessions
if {[info exists ::env(CORRELATE_SESSION)]} {
  set role $::env(CORRELATE_SESSION)
  set result_channel [open $work_dir/rc_$role.tcl.part w]
  if {$role eq "extracted"} {
    run_extracted
  } else {
    source $work_dir/rc_extracted.tcl
    run_grt $::paths
  }
  close $result_channel
  file rename -force $work_dir/rc_$role.tcl.part $work_dir/rc_$role.tcl
  note "$role session done"
  exit 0
}

proc finish {verdict mean worst} {
  puts "rc correlation: $verdict mean $mean% worst optimistic $worst ps"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc give_up {message} {
  note "FAIL $message"
  finish FAIL - -
}

# Check the inputs
foreach file [list $tech_dir/tech.tcl $tech_dir/rc.tcl $calibration_file $sdc_file $grt_odb $final_odb $final_spef] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}
if {![string is integer -strict $path_count] || $path_count < 1} {
  give_up "CORR_PATHS must be a positive count, not '$path_count'"
}
if {$path_count < 1000} {
  note "comparing $path_count paths, below the 1,000 that sign-off needs"
}
file mkdir $work_dir

# Run each design in a session of its own
foreach role {extracted grt} {
  file delete -force $work_dir/rc_$role.tcl
  set log $work_dir/rc_$role.log
  note "timing the $role design, log in $log"
  set started [clock seconds]
  set ::env(CORRELATE_SESSION) $role
  set failed [catch {exec openroad -no_init -no_splash -threads [ord::thread_count] -exit $script_file > $log 2>@1}]
  unset ::env(CORRELATE_SESSION)
  if {$failed || ![file exists $work_dir/rc_$role.tcl]} {
    set channel [open $log]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    puts [join [lrange $lines end-15 end] "\n"]
    give_up "the $role session failed"
  }
  note "$role session took [expr {[clock seconds] - $started}] s"
}
set paths {}
set unannotated {}
set nets_extracted [dict create]
set nets_grt [dict create]
set grt_paths [dict create]
set lost [dict create]
source $work_dir/rc_extracted.tcl
source $work_dir/rc_grt.tcl
set failures {}

# Check annotation and counts
foreach driver [lrange $unannotated 0 9] {
  note "no parasitics on the net of $driver"
}
if {[llength $unannotated] > $unannotated_limit} {
  lappend failures "[llength $unannotated] loaded nets have no parasitics, over $unannotated_limit"
}
set compared [dict size $grt_paths]
if {[llength $paths] / 2 < $path_count} {
  lappend failures "the extracted design has [expr {[llength $paths] / 2}] constrained endpoints, not $path_count"
}
foreach {end reason} [lrange $lost 0 19] {
  note "not compared: $end ($reason)"
}
if {[dict size $lost]} {
  note "[dict size $lost] paths not compared"
}
if {[dict size $lost] > $lost_limit} {
  lappend failures "[dict size $lost] paths could not be found at global route, over $lost_limit"
}

# Compare netlists
set extracted_names [dict create {*}$instances_extracted]
set grt_names [dict create {*}$instances_grt]
set added [dict filter $extracted_names script {name master} {expr {![dict exists $grt_names $name]}}]
set removed [dict filter $grt_names script {name master} {expr {![dict exists $extracted_names $name]}}]
set diodes [dict filter $added script {name master} {expr {[lindex $master 1] eq "CORE_ANTENNACELL"}}]
note "[dict size $added] connected instances added after global route ([dict size $diodes] antenna diodes), [dict size $removed] removed"
foreach {name master} [lrange $added 0 9] {
  note "  added $name ([lindex $master 0])"
}
foreach {name master} [lrange $removed 0 9] {
  note "  removed $name ([lindex $master 0])"
}
set foreign [expr {[dict size $added] - [dict size $diodes] + [dict size $removed]}]
if {$foreign > $lost_limit} {
  lappend failures "the netlists differ by $foreign instances other than antenna diodes, over $lost_limit"
}
set changed_nets [dict create]
dict for {net data} $nets_extracted {
  if {$data eq "missing" || ![dict exists $nets_grt $net] || [dict get $nets_grt $net] eq "missing"} {
    dict set changed_nets $net missing
  } elseif {[dict get $data pins] != [dict get [dict get $nets_grt $net] pins]} {
    dict set changed_nets $net pins
  }
}

# Compare data-path delays
# The delay runs from the startpoint's output (register, memory or input port) to the endpoint. It leaves out the
# clock-to-output delay, because on paths under a max-delay exception the clock arrival that STA keeps at the
# launching pin is not the launch time.
set csv [open $csv_file w]
puts $csv "endpoint,startpoint,extracted_delay_ps,grt_delay_ps,difference_ps,difference_pct,extracted_slack_ps,grt_slack_ps,grt_startpoint,changed_nets"
set sum_abs 0.0
set sum_signed 0.0
set worst_optimistic ""
set over_limit 0
set changed_paths 0
set ranked {}
foreach {end reference} $paths {
  set extracted_delay [expr {[dict get $reference end_arrival] - [dict get $reference start_arrival]}]
  set changed 0
  foreach net [dict get $reference nets] {
    if {[dict exists $changed_nets $net]} {
      incr changed
    }
  }
  if {$changed} {
    incr changed_paths
  }
  if {![dict exists $grt_paths $end]} {
    puts $csv [format {"%s","%s",%.2f,,,,%.2f,,,%d} $end [dict get $reference start] $extracted_delay [dict get $reference slack] $changed]
    continue
  }
  set record [dict get $grt_paths $end]
  set grt_delay [expr {[dict get $record end_arrival] - [dict get $record start_arrival]}]
  set difference [expr {$grt_delay - $extracted_delay}]
  set relative [expr {$extracted_delay > 0 ? 100.0 * $difference / $extracted_delay : 0.0}]
  set sum_abs [expr {$sum_abs + abs($relative)}]
  set sum_signed [expr {$sum_signed + $relative}]
  if {$worst_optimistic eq "" || -$difference > $worst_optimistic} {
    set worst_optimistic [expr {-$difference}]
  }
  if {-$difference > $optimistic_limit_ps} {
    incr over_limit
  }
  lappend ranked [list [expr {-$difference}] $end $extracted_delay $grt_delay]
  puts $csv [format {"%s","%s",%.2f,%.2f,%.2f,%.3f,%.2f,%.2f,"%s",%d} $end [dict get $reference start] $extracted_delay $grt_delay \
    $difference $relative [dict get $reference slack] [dict get $record slack] [dict get $record start] $changed]
}
close $csv
note "per-path figures in $csv_file"
note "$changed_paths compared paths cross nets whose pins changed after global route ([dict size $changed_nets] nets)"
if {$compared == 0} {
  lappend failures "no path could be compared"
  set mean_abs 0.0
  set mean_signed 0.0
  set worst_optimistic 0.0
} else {
  set mean_abs [expr {$sum_abs / $compared}]
  set mean_signed [expr {$sum_signed / $compared}]
}

# Report the most optimistic paths
foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 4] {
  lassign $entry optimism end extracted_delay grt_delay
  note [format "  %-60s extracted %7.1f ps, global route %7.1f ps, optimistic %6.1f ps" $end $extracted_delay $grt_delay $optimism]
}

# Wire length by layer on the compared paths
set layers {}
foreach {net data} [concat $nets_extracted $nets_grt] {
  if {$data ne "missing"} {
    lappend layers {*}[dict keys [dict get $data lengths]]
  }
}
set layers [lsort -unique $layers]
note "wire length by layer on the compared nets (um):"
note [format "  %-6s %12s %12s %8s" layer routed "global route" ratio]
foreach layer $layers {
  set routed 0.0
  set guided 0.0
  dict for {net data} $nets_extracted {
    if {$data ne "missing" && [dict exists $data lengths $layer]} {
      set routed [expr {$routed + [dict get $data lengths $layer]}]
    }
  }
  dict for {net data} $nets_grt {
    if {$data ne "missing" && [dict exists $data lengths $layer]} {
      set guided [expr {$guided + [dict get $data lengths $layer]}]
    }
  }
  set ratio [expr {$routed > 0 ? [format %.3f [expr {$guided / $routed}]] : "-"}]
  note [format "  %-6s %12.1f %12.1f %8s" $layer $routed $guided $ratio]
}

# Verdict
note [format "%d paths compared, mean difference %.2f%% (signed %+.2f%%), %d more than %.0f ps optimistic" \
  $compared $mean_abs $mean_signed $over_limit $optimistic_limit_ps]
if {$mean_abs > $mean_limit_pct} {
  lappend failures [format "mean difference %.2f%% is over %.1f%%" $mean_abs $mean_limit_pct]
}
if {$over_limit > 0} {
  lappend failures "$over_limit paths are more than $optimistic_limit_ps ps optimistic"
}
foreach failure $failures {
  note "FAIL $failure"
}
finish [expr {[llength $failures] ? "FAIL" : "PASS"}] [format %.2f $mean_abs] [format %.1f $worst_optimistic]
