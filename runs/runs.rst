====
Runs
====

Every run of the flow that decided something. Setup timing is at the SS
corner and hold at the FF corner, with OCV, uncertainty and scan flops in,
from placement parasitics up to the clock tree and from global-route
parasitics after it. Area is the standard-cell and macro area with its
utilization of the core. Overflow counts gcell edges over capacity at global
route.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - synth-1
     - 2b8126b
     - synthesis
     - -204.3
     - -129.2
     - -14.0
     - not run
     - not run
     - 17,190 cells
   * - place-1
     - 2b8126b
     - detailed placement
     - -348.3
     - -477.5
     - not run
     - not run
     - not run
     - 39,172 (54%)
   * - place-1r
     - 2b8126b
     - detailed placement
     - -201.5
     - -266.4
     - not run
     - not run
     - not run
     - 39,151 (54%)
   * - synth-2
     - 3ae0066
     - synthesis
     - -354.8 (unbuffered)
     - -69.2
     - -14.0
     - not run
     - not run
     - 17,052 cells
   * - place-2
     - 3ae0066
     - detailed placement
     - +1.9
     - 0
     - not run
     - not run
     - not run
     - 38,910 (54%)
   * - place-3
     - 3ae0066
     - detailed placement
     - +2.0
     - 0
     - not run
     - not run
     - not run
     - 39,008 (54%)
   * - cts-1
     - 3ae0066
     - clock tree
     - +10.1
     - 0
     - +9.9
     - not run
     - not run
     - 39,853 (56%)
   * - grt-probe
     - 3ae0066
     - global route (no repair)
     - not timed
     - not timed
     - not timed
     - 2,189 / 35 / 0
     - not run
     - 39,853 (56%)
   * - place-4
     - 593030b
     - detailed placement
     - +3.0
     - 0
     - not run
     - not run
     - not run
     - 39,034 (55%)
   * - cts-2
     - 593030b
     - clock tree
     - +7.4
     - 0
     - +9.7
     - not run
     - not run
     - 39,907 (56%)
   * - grt-2
     - 593030b
     - global route with repair
     - -27.4
     - -0.25
     - +8.9
     - 0
     - not run
     - 40,271 (56%)
   * - route-1
     - 593030b
     - detailed route, stopped in the first iteration
     - not timed
     - not timed
     - not timed
     - 0
     - 37,246 at 60% of iteration 0
     - 40,271 (56%)
   * - route-2
     - 593030b
     - detailed route, stopped in iteration 2
     - not timed
     - not timed
     - not timed
     - 0
     - 20,247 at 60% of iteration 2
     - 40,271 (56%)
   * - synth-3
     - 9bcb0c6
     - synthesis
     - -354.8 (unbuffered)
     - -69.2
     - -14.0
     - not run
     - not run
     - 17,134 cells
   * - place-5
     - 9bcb0c6
     - detailed placement
     - +1.0
     - 0
     - not run
     - not run
     - not run
     - 39,131 (51%)
   * - cts-3
     - 9bcb0c6
     - clock tree
     - +10.3
     - 0
     - +9.7
     - not run
     - not run
     - 40,058 (53%)
   * - grt-3
     - 9bcb0c6
     - global route with repair
     - +10.0
     - 0
     - +4.6
     - 0
     - not run
     - 40,248 (53%)
   * - route-3
     - 9bcb0c6
     - detailed route, stopped after iteration 1
     - not timed
     - not timed
     - not timed
     - 0
     - 12,414 after iteration 1
     - 40,248 (53%)
   * - cts-4
     - 9bcb0c6
     - clock tree, one buffer for each memory
     - +10.1
     - 0
     - +9.9
     - not run
     - not run
     - 40,027 (53%)
   * - grt-4
     - 9bcb0c6
     - global route with repair, reserves 45/40/20/10%
     - +8.6
     - 0
     - +9.5
     - 0
     - not run
     - 40,252 (53%)
   * - grt-5
     - 9bcb0c6
     - make grt on a new machine, same flow as grt-4
     - +8.6
     - 0
     - +9.5
     - 0
     - not run
     - 40,252 (53%)
   * - route-6
     - 9bcb0c6
     - detailed route, 0 violations after iteration 6; stopped at fill (DPL-0050)
     - not timed
     - not timed
     - not timed
     - 0
     - 0 (router)
     - 40,252 (53%)
   * - route-7
     - 9bcb0c6
     - detailed route, antenna check, fill
     - -39.2 (extracted)
     - -1.0
     - -11.3 (extracted)
     - 0
     - 0 (router)
     - 40,252 (53%)
   * - signoff-1
     - 9bcb0c6
     - ECO, GDS and sign-off run on route-7
     - +4.9
     - 0
     - +0.3 func FF; -250.2 shift SS
     - 0
     - 0 (drc and routing pass)
     - 40,272 (53%)
   * - tech-setup
     - \-
     - tech
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - closure-1
     - 0830483
     - analysis of signoff-1; grid designs A, B, C on its database
     - \-
     - \-
     - \-
     - \-
     - \-
     - IR drop 15.3% to 1.46% (VDD)
   * - views-1
     - 0830483
     - hand-off views of signoff-1's database
     - \-
     - \-
     - \-
     - \-
     - \-
     - models within 0.45 ps of flat timing
   * - ber-sweep
     - 3d976d0
     - bench, input BER 1e-3 to 5e-3
     - \-
     - \-
     - \-
     - \-
     - \-
     - throttling from 1.46e-3
   * - signoff-2
     - 3d976d0 to a06e795
     - ECO routing (sign-off not run)
     - +1.6 grt, -61.9 extracted, +6.9 after the ECO's repair
     - 0 after the ECO's repair
     - +2.0 grt FF, -5.0 extracted, +5.0 after repair
     - 0
     - 0 router violations (detailed route)
     - 40,189 (53%) at global route
   * - rc-calibration-2
     - 0830483
     - RC on one netlist (signoff-1's routed database)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 100 of 1,000 paths over 20 ps optimistic
   * - signoff-3
     - ad87418 to b91bc81
     - ECO routing (sign-off run on the routed database before the ECO)
     - +10.3 grt, -28.1 extracted and sign-off, +5.0 after the ECO's repair
     - -0.5 extracted, 0 after the ECO's repair
     - +9.2 grt FF, -2.0 sign-off FF, +5.0 after repair
     - 0
     - 0 router violations (detailed route)
     - 40,258 (53%) at global route
   * - signoff-4
     - bd445a5
     - make signoff from a clean checkout (release 1.0): SIGNOFF FAIL on 9 open nets, one slew pin and a stale pending row
     - +10.2 grt, -40.3 extracted before the ECO, +6.2 sign-off
     - 0 sign-off
     - -3.3 grt FF, +1.2 sign-off FF
     - 0
     - 0 after detailed route, 462 after the ECO's routing; drc pass, 9 opens
     - 40,311 (53%) at global route, 40,358 final
   * - rc-calibration-3
     - b91bc81
     - RC on one netlist (signoff-3's global-route and routed databases), net by net
     - \-
     - \-
     - \-
     - \-
     - \-
     - 117 of 1,000 paths over 20 ps optimistic, from coupling on long M4 to M6 nets with x1 drivers
   * - signoff-5
     - c6b2faa
     - make signoff on signoff-4's build folder (the ECO stages and after rerun): SIGNOFF FAIL on 13 open nets
     - -40.3 extracted before the ECO, -4.1 before the threshold-voltage ECO, +5.0 sign-off
     - 0 sign-off
     - +1.5 sign-off FF
     - 0
     - 0 after the ECO's routing (one attempt); drc pass, 13 opens left by the threshold-voltage ECO
     - 40,358 final
   * - signoff-6
     - af3f816
     - as signoff-5, with the threshold-voltage swaps on a copy of the routed database: SIGNOFF PASS
     - +5.0 sign-off
     - 0 sign-off
     - +1.5 sign-off FF
     - 0
     - 0; drc, routing and lvs pass
     - 40,358 final
   * - rc-calibration-4
     - af3f816
     - RC on one netlist (signoff-4's global-route and routed databases) with capacitance factors on M4 to M6
     - \-
     - \-
     - \-
     - \-
     - \-
     - 120 paths over 20 ps optimistic without factors; 0 from a factor of 1.17 (worst 17.2 ps)
   * - signoff-7
     - 987dfc1 to 05dce5f
     - make signoff from a clean checkout with the capacitance factors of rc-calibration-4, interrupted twice (ECO routing, then the hold step of the threshold-voltage ECO) and resumed on its folder: SIGNOFF PASS, 28 checks
     - +10.0 grt, +7.9 extracted before the ECO, +8.1 sign-off
     - 0 sign-off
     - +3.3 grt FF, -2.0 before the ECO, -1.3 after its routing, +4.7 sign-off FF
     - 0
     - 0 after detailed route and after the ECO's routing; drc, routing and lvs pass
     - 40,475 (53%) at global route, 20,651 um2 of cells final; RC 1 of 1,000 paths over 20 ps optimistic (24.6 ps), mean 1.72%; stage margins pass
   * - signoff-8
     - 31de38e
     - make signoff with stronger drivers on long wires at global route (1,230 swaps), from global route on a copy of signoff-7's earlier stages, stopped once in the ECO routing and resumed: **SIGNOFF PASS**, 28 checks, and as release 1.1 (--release), 29 checks; RC correlation pass (mean 1.48%, worst 6.1 ps), stage margins pass
     - +10.1 grt, +12.6 extracted before the ECO, +12.2 sign-off
     - 0
     - +3.1 grt FF, +0.2 extracted before the ECO, +3.1 sign-off
     - 0
     - 0 (sign-off drc pass)
     - 40,496 (53%) at global route; 20,670 um2 of cells final
   * - router-memory-1
     - 31de38e
     - signoff-8's ECO routing again under jemalloc: byte-identical database, 40.6 min of routing against 59.3, 2.7 GB between iterations against 43 GB, peak per batch near 45 GB unchanged; the main route's iteration 0 under it: same 52,492 violations in 18.8 min against 30.4 (stopped there)
     - \-
     - \-
     - \-
     - \-
     - 0 (same markers as signoff-8)
     - \-
   * - signoff-9
     - 9297f53
     - make signoff from an empty folder with no swap, M1 to M2 rail cuts every 0.54 um, main route under jemalloc; every stage measured for peak memory (detailed route 36.75 GiB against 47.7 GB); ECO's routing 37.8 GiB in its iteration 0; stopped there to run the feed analyses
     - +10.1 grt, +12.6 extracted before the ECO
     - 0
     - +3.1 grt FF, +0.2 extracted before the ECO
     - 0
     - 0 after detailed routing (same iterations as signoff-8)
     - 40,496 (53%) at global route
   * - place-6
     - 9297f53
     - placement repaired on global-route wires (scratch build of signoff-9's floorplan): -248.3 ps before, +0.3 ps after, with ideal clocks; clock tree's worst on a fresh global route -119.1 ps against -245.2; placement 96 min against 5; not adopted
     - +0.3 (global-route wires, ideal clocks)
     - 0
     - \-
     - \-
     - \-
     - 39,489 (52%)
   * - tech-setup-2
     - 6a15686
     - technology set-up with the kit's RC, the block's factors in ``flow/rc_calibration.tcl``: 17 of 17 figures equal the kit's, and the block's stages get the same 19 settings as before
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - signoff-11
     - 6a15686
     - make signoff from an empty folder on the mended RTL: SIGNOFF FAIL on slack (2 endpoints) and clocks (port skew 58.2 ps, 2 clock pins at 91.6 ps); RC correlation pass (mean 2.45%, worst 15.2 ps), stage margins fail at the clock tree (6 endpoints)
     - -43.1 grt before repair, -25.3 grt, -15.8 extracted before the ECO, -14.4 sign-off
     - -0.04 grt, -0.018 sign-off
     - +9.3 grt, -4.8 before the ECO, +0.4 sign-off FF
     - 0
     - 0 after detailed routing and after the ECO's routing; DRC and LVS pass
     - 20,630 cells final (53.24% placed)
   * - signoff-12
     - 6a15686
     - ECO of signoff-11's routed database with clock-slew reach, a port-register branch and useful skew: SIGNOFF PASS (28 checks); RC correlation pass (mean 2.45%, worst 15.2 ps), stage margins pass with the clock-tree margin at 100 ps
     - +12.1 ECO estimate, +7.4 extracted, +7.4 sign-off
     - 0.0 extracted
     - +5.0 ECO estimate, +3.6 extracted, +1.2 sign-off FF
     - 0
     - 0 after the ECO's routing; DRC and LVS pass
     - 20,640 cells final (53.25% placed)
   * - signoff-13
     - 6a15686 with the line-idle ECO (631e043)
     - functional ECO on signoff-12's final database: SIGNOFF PASS (29 checks, frozen included); RC correlation and stage margins pass
     - +7.3 extracted, +7.3 sign-off
     - 0.0 extracted
     - +0.4 sign-off FF
     - 0
     - 0 after the ECO's routing; DRC and LVS pass
     - 20,641 cells final (53.25% placed)

The three overflow figures of grt-probe are for 40%/25%, 30%/15% and 25%/10%
of routing capacity held in reserve (M2 / M3 to M7). place-4 and later runs
have the placement blockage over the clock gap. route-1 ran with 14 threads
and was stopped after 33 minutes, at 60% of its first iteration, because its
memory had reached 40 GB of the machine's 47 GB.

route-2 ran with 8 threads on the grt-2 database. synth-3 and later runs have
the frozen RTL, and place-5 and later the frozen outline (core 390.960 x
194.400 um), so their utilization is of a 6% larger core.

tech-setup made the technology set-up again from the kit alone, on commit
66af2e7 and again on 7c01055 with the calibrated factors. Its six files equal
those in ``build/tech`` and name nothing of the block.

Records: `place-1 <place-1.rst>`_, `place-2 <place-2.rst>`_,
`cts-1 <cts-1.rst>`_, `grt-1 <grt-1.rst>`_, `grt-2 <grt-2.rst>`_,
`route-2 <route-2.rst>`_, `route-3 <route-3.rst>`_, `synth-3 <synth-3.rst>`_,
`place-5, cts-3 and grt-3 <grt-3.rst>`_, `cts-4 <cts-4.rst>`_,
`grt-4 <grt-4.rst>`_, `route-4 <route-4.rst>`_,
`grt-5 and route-5 to route-7 <route-6.rst>`_,
`signoff-1 <signoff-1.rst>`_, `RC calibration <rc-calibration.rst>`_,
`tech-setup <tech-setup.rst>`_, `closure-1 <closure-1.rst>`_,
`views-1 <views-1.rst>`_, `ber-sweep <ber-sweep.rst>`_,
`signoff-2 <signoff-2.rst>`_, `rc-calibration-2 <rc-calibration-2.rst>`_,
`signoff-3 <signoff-3.rst>`_, `views-2 <views-2.rst>`_,
`rc-calibration-3 <rc-calibration-3.rst>`_, `signoff-4 <signoff-4.rst>`_,
`signoff-5 and signoff-6 <signoff-5.rst>`_,
`rc-calibration-4 <rc-calibration-4.rst>`_,
`signoff-7 <signoff-7.rst>`_, `signoff-8 <signoff-8.rst>`_,
`router-memory-1 <router-memory-1.rst>`_, `signoff-9 and place-6 <signoff-9.rst>`_,
`tech-setup-2 <tech-setup-2.rst>`_, `signoff-11 <signoff-11.rst>`_,
`signoff-12 <signoff-12.rst>`_, `signoff-13 <signoff-13.rst>`_.
