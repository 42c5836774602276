# Block RC calibration

# These factors are fitted to this block's extracted layouts, so they stay in
# the block's flow and not in the technology set-up, which keeps the kit's
# figures. Each multiplies the kit's value of a layer (resistance, capacitance).
# make correlate checks them against extraction on every full run.
#   M2, M3, M6: least-squares fit of extracted capacitance against routed
#   length per layer (rc-calibration-2); M4 and M5 fitted within 3% of 1.00.
#   M4 to M6 x 1.20: coupling of long nets driven by x1 cells, which a
#   per-layer figure misses (rc-calibration-3 and -4); M7 keeps 1.18, having
#   too little wire to fit.
set rc_factors {
  M1 1.00 1.00
  M2 1.00 0.93
  M3 1.00 0.94
  M4 1.00 1.20
  M5 1.00 1.20
  M6 1.00 1.416
  M7 1.00 1.18
}

if {![array exists ::tech::layer_rc]} {
  error "rc_calibration: the technology set-up gives no layer RC"
}

# scale the kit's layer figures
foreach {layer resistance_factor capacitance_factor} $rc_factors {
  lassign $::tech::layer_rc($layer) resistance capacitance
  set scaled($layer) [list \
    [format %.6g [expr {$resistance * $resistance_factor}]] \
    [format %.6g [expr {$capacitance * $capacitance_factor}]]]
  set_layer_rc -layer $layer -resistance [lindex $scaled($layer) 0] -capacitance [lindex $scaled($layer) 1]
}

# Estimate clock wires with the scaled M5, which carries most of the tree,
# because the kit's clock figure (about 51 ohm/um) is far above M4 and M5.
set_wire_rc -clock -resistance [lindex $scaled(M5) 0] -capacitance [lindex $scaled(M5) 1]
