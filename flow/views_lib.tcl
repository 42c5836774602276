# Timing model of one corner

source $::env(PD_TECH)/tech.tcl
read_db $::env(PD_FINAL_ODB)
set corner $::env(PD_CORNER)
set kit_corner [dict get {slow WC fast BC} $corner]

# Read this corner's libraries only
# With both corners loaded, the model of the fast corner took the clock-to-output
# delays of the slow corner, so each corner has a session of its own.
foreach vt {LVT RVT SLVT} {
  foreach lib $::tech::lib_files(${kit_corner}_$vt) {
    read_liberty $lib
  }
}
foreach macro {fakeram7_256x256 fakeregfile_64x64} {
  read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}
read_spef $::env(PD_FINAL_SPEF)
puts "views_lib: $corner corner, read $::env(PD_FINAL_SPEF)"

# Copy the functional constraints without a driving cell on the clock ports
# write_timing_model adds the clock ports' driving cell, 20 to 36 ps, to every arc of
# the model, which makes hold at the top look better than in flat timing.
proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}
proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}
set work_dir $::env(PD_WORK)/views
file mkdir $work_dir
set function_sdc [read_text $::env(PD_SDC)]
if {![regexp -line {^source (\S+common\.sdc)$} $function_sdc -> common_path]} {
  error "views_lib: $::env(PD_SDC) sources no common constraints"
}
set common_sdc [read_text $common_path]
if {![regsub -line {^(set_driving_cell .*)\[all_inputs\]$} $common_sdc {\1[all_inputs -no_clocks]} common_sdc]} {
  error "views_lib: $common_path sets no driving cell on all inputs"
}
write_text $work_dir/scd_common.sdc $common_sdc
write_text $work_dir/scd_func.sdc [string map [list "source $common_path" "source $work_dir/scd_common.sdc"] $function_sdc]

# Time the design
set ::clock_tree_built 1
read_sdc $work_dir/scd_func.sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the model
# The model leaves out the derates of the SDC, the memories' doubled one included,
# so its delays are nominal and the top level applies its own derates.
file mkdir $::env(PD_VIEWS_DIR)
set lib_file $::env(PD_VIEWS_DIR)/scd_$corner.lib
set start [clock seconds]
write_timing_model -library_name scd_$corner -cell_name scd $lib_file
puts "views_lib: model written in [expr {[clock seconds] - $start}] s"

# Close the area attribute
# write_timing_model leaves out its semicolon, which stricter Liberty readers reject.
set model [read_text $lib_file]
regsub -line {^(\s*area : [0-9.]+) *$} $model {\1;} model
write_text $lib_file $model
puts "views_lib: wrote $lib_file"
