# Stage setup margins against the routed design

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
set final_odb [setting PD_FINAL_ODB build/scd/final.odb]
set final_spef [setting PD_FINAL_SPEF build/scd/final.spef]
set stage_odb(place) [setting PD_PLACE_ODB build/scd/3_place.odb]
set stage_odb(cts) [setting PD_CTS_ODB build/scd/4_cts.odb]
set stage_odb(grt) [setting PD_GRT_ODB build/scd/5_1_grt.odb]
set work_dir [setting CORR_DIR build/corr]
set csv_file [setting CORR_STAGES_CSV $work_dir/stages.csv]
set endpoint_count [setting CORR_PATHS 1000]
set stages {place cts grt}

# Limits
set optimistic_limit_ps 15.0

# Stage margins of the flow, in ps: a stage's slack less its margin predicts the
# routed, extracted slack, and may be optimistic by the limit above at most.
foreach stage $stages {
  set stage_margin($stage) [setting PD_MARGIN_[string toupper $stage] 0]
  if {![string is double -strict $stage_margin($stage)]} {
    puts "correlate_stages: FAIL PD_MARGIN_[string toupper $stage] is not a number"
    exit 1
  }
}
# Allow a few unannotated nets, and endpoints that a stage lacks or leaves untimed. The log names the first
# of them and the table holds them all.
set unannotated_limit 10
set lost_limit 10

proc note {message} {
  puts "correlate_stages: $message"
}

proc write_result {command} {
  puts $::result_channel $command
}

# Slow corner and functional constraints
proc load_design {odb_file clock_tree_built} {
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

# Routed session
proc run_routed {} {
  load_design $::final_odb 1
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
  foreach end $endpoints {
    write_result [list lappend ::endpoints $end [pin_slack [sta::find_pin $end]]]
  }
}

# Stage session
proc run_stage {stage endpoints} {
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
  foreach {end routed_slack} $endpoints {
    set pin [sta::find_pin $end]
    if {$pin eq "NULL"} {
      write_result [list dict set ::stage_slack($stage) $end missing]
      continue
    }
    set slack [pin_slack $pin]
    write_result [list dict set ::stage_slack($stage) $end [expr {$slack eq "" ? "untimed" : $slack}]]
  }
}

# Sessions
if {[info exists ::env(CORRELATE_SESSION)]} {
  set role $::env(CORRELATE_SESSION)
  set result_channel [open $work_dir/stages_$role.tcl.part w]
  if {$role eq "routed"} {
    run_routed
  } else {
    source $work_dir/stages_routed.tcl
    run_stage $role $::endpoints
  }
  close $result_channel
  file rename -force $work_dir/stages_$role.tcl.part $work_dir/stages_$role.tcl
  note "$role session done"
  exit 0
}

proc finish {verdict summary} {
  puts "stage margins: $verdict $summary"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc give_up {message} {
  note "FAIL $message"
  finish FAIL "($message)"
}

# Check the inputs
set inputs [list $tech_dir/tech.tcl $tech_dir/rc.tcl $calibration_file $sdc_file $final_odb $final_spef]
foreach stage $stages {
  lappend inputs $stage_odb($stage)
}
foreach file $inputs {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}
if {![string is integer -strict $endpoint_count] || $endpoint_count < 1} {
  give_up "CORR_PATHS must be a positive count, not '$endpoint_count'"
}
if {$endpoint_count < 1000} {
  note "comparing $endpoint_count endpoints, below the 1,000 that sign-off needs"
}
file mkdir $work_dir

# Run each design in a session of its own
foreach role [concat routed $stages] {
  file delete -force $work_dir/stages_$role.tcl
  set log $work_dir/stages_$role.log
  note "timing the $role design, log in $log"
  set started [clock seconds]
  set ::env(CORRELATE_SESSION) $role
  set failed [catch {exec openroad -no_init -no_splash -threads [ord::thread_count] -exit $script_file > $log 2>@1}]
  unset ::env(CORRELATE_SESSION)
  if {$failed || ![file exists $work_dir/stages_$role.tcl]} {
    set channel [open $log]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    puts [join [lrange $lines end-15 end] "\n"]
    give_up "the $role session failed"
  }
  note "$role session took [expr {[clock seconds] - $started}] s"
}
set endpoints {}
set unannotated {}
source $work_dir/stages_routed.tcl
foreach stage $stages {
  set stage_slack($stage) [dict create]
  source $work_dir/stages_$stage.tcl
}
set failures {}

# Check annotation and counts
foreach driver [lrange $unannotated 0 9] {
  note "no parasitics on the net of $driver"
}
if {[llength $unannotated] > $unannotated_limit} {
  lappend failures "[llength $unannotated] loaded nets have no parasitics, over $unannotated_limit"
}
if {[llength $endpoints] / 2 < $endpoint_count} {
  lappend failures "the routed design has [expr {[llength $endpoints] / 2}] constrained endpoints, not $endpoint_count"
}

# Compare each stage with the routed slack
set csv [open $csv_file w]
puts $csv "endpoint,routed_slack_ps,[join [lmap stage $stages {format %s_slack_ps,%s_margin_ps $stage $stage}] ,]"
foreach {end routed_slack} $endpoints {
  set row [list "\"$end\"" $routed_slack]
  foreach stage $stages {
    set slack [dict get $stage_slack($stage) $end]
    if {$routed_slack eq ""} {
      lappend row $slack ""
      dict lappend lost($stage) "untimed in the routed design" $end
    } elseif {[string is double -strict $slack]} {
      lappend row $slack [format %.2f [expr {$slack - $routed_slack}]]
      lappend margins($stage) [list [expr {$slack - $routed_slack}] $end]
    } else {
      lappend row $slack ""
      dict lappend lost($stage) [dict get {missing "missing from the netlist" untimed untimed} $slack] $end
    }
  }
  puts $csv [join $row ,]
}
close $csv
note "per-endpoint figures in $csv_file"

set summary {}
foreach stage $stages {
  set values [expr {[info exists margins($stage)] ? $margins($stage) : {}}]
  set lost_count 0
  if {[info exists lost($stage)]} {
    dict for {reason ends} $lost($stage) {
      incr lost_count [llength $ends]
      note "$stage: [llength $ends] endpoints $reason, such as [lindex $ends 0]"
    }
  }
  if {![llength $values]} {
    lappend failures "$stage: no endpoint could be compared"
    lappend summary "$stage none"
    continue
  }
  set sum 0.0
  set over 0
  foreach entry $values {
    set sum [expr {$sum + [lindex $entry 0]}]
    if {[lindex $entry 0] - $stage_margin($stage) > $optimistic_limit_ps} {
      incr over
    }
  }
  set ranked [lsort -real -decreasing -index 0 $values]
  set mean [expr {$sum / [llength $values]}]
  set worst [lindex $ranked 0 0]
  note [format "%-5s %4d endpoints, margin mean %+7.1f ps, worst %+7.1f ps, %d over +%.0f ps with the stage margin of %.0f ps, %d not compared" \
    $stage [llength $values] $mean $worst $over $optimistic_limit_ps $stage_margin($stage) $lost_count]
  foreach entry [lrange $ranked 0 2] {
    note [format "        %+7.1f ps at %s" {*}$entry]
  }
  if {$over > 0} {
    lappend failures "$stage: $over endpoints more than $optimistic_limit_ps ps optimistic after its margin of $stage_margin($stage) ps"
  }
  if {$lost_count > $lost_limit} {
    lappend failures "$stage: $lost_count endpoints not compared, over $lost_limit"
  }
  lappend summary [format "%s mean %+.1f worst %+.1f ps over %d" $stage $mean $worst $over]
}

# Verdict
foreach failure $failures {
  note "FAIL $failure"
}
finish [expr {[llength $failures] ? "FAIL" : "PASS"}] [join $summary ", "]
