# Slow and fast corners

define_corners slow fast
foreach {corner kit_corner} {slow WC fast BC} {
  foreach vt {LVT RVT SLVT} {
    foreach lib $::tech::lib_files(${kit_corner}_$vt) {
      read_liberty -corner $corner $lib
    }
  }
  # The memories have one view, read at both corners and derated in the SDC.
  foreach macro {fakeram7_256x256 fakeregfile_64x64} {
    read_liberty -corner $corner $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
  }
}

# Report the worst setup and hold slack at each corner
proc report_corner_slack {} {
  foreach corner {slow fast} {
    foreach {delay kind} {max setup min hold} {
      if {[catch {report_checks -path_delay $delay -scenes $corner -format slack_only -digits 1} message]} {
        puts "report: $kind slack at $corner not reported: $message"
      }
    }
  }
}
