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
