===========================================================
rc-calibration-4: capacitance factors on M4 to M6, re-scored
===========================================================

Data: signoff-4's global-route database (``5_1_grt.odb``) and its routed
database before the ECO (``5_2_route.odb`` with the flow's extraction
``route.spef``), which signoff-5 and signoff-6 kept unchanged. The project's
``scripts/correlate_rc.tcl`` ran unchanged on them, four times with a copy of
``build/tech`` whose ``rc.tcl`` had the capacitance of M4, M5 and M6 (the
``set_layer_rc`` lines only) multiplied by a factor. The copies and their
results lay in a scratch folder outside the repository; this record keeps the
figures. Extraction, netlist and paths are the same in every row, so only the
global-route estimate moves.

.. list-table:: The 1,000 worst setup paths, global route against extraction (SS)
   :header-rows: 1

   * - C factor on M4 to M6
     - mean error
     - paths > 20 ps optimistic
     - worst optimistic
     - paths > 20 ps pessimistic
     - worst pessimistic
     - signed mean
   * - none (the flow's, signoff-4 to -6)
     - 1.83%
     - 120
     - 54.7 ps
     - 50
     - 56.1 ps
     - -5.3 ps
   * - 1.10
     - 1.72%
     - 17
     - 32.9 ps
     - 99
     - 71.2 ps
     - +5.2 ps
   * - 1.15
     - 2.09%
     - 1
     - 21.7 ps
     - 161
     - 78.8 ps
     - +10.6 ps
   * - 1.17
     - 2.28%
     - 0
     - 17.2 ps
     - 199
     - 81.6 ps
     - +12.7 ps
   * - 1.20
     - 2.61%
     - 0
     - 10.5 ps
     - 314
     - 89.0 ps
     - +15.9 ps

The specification bounds only the mean (5%) and the optimism (20 ps a path).
1.17 is the smallest factor of those tried that meets both on this data, with
2.8 ps to spare; 1.20 leaves 9.5 ps, against 314 paths read more than 20 ps
pessimistic at global route (up to 89 ps), which the global-route repair
would then work on.

Not done here: no flow ran with any of these factors, so their effect on the
repairs, area, power, clock tree (the clock-wire estimate of
``scripts/tech_setup.py`` takes M5's values) and the routed slack is unknown,
and a run with new factors routes a different netlist, whose correlation has
to be measured again. The factors of the technology set-up are unchanged by
this record. rc-calibration-3 (runs/rc-calibration-3.rst) found the cause of
the optimism on signoff-3: coupling on long M4 to M6 nets driven by x1 cells,
net by net rather than by layer.
