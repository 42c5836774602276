==========================================================================
signoff-11: the mended RTL laid out from an empty folder, SIGNOFF FAIL
==========================================================================

signoff-11 is ``make -j6 signoff SIGNOFF_FLAGS=--record`` in an empty build
folder on a new machine of 47 GiB with no swap, started at 11:04 UTC on
commit 88a82c8: the RTL of 6a15686 (a waiting flush abandons a block whose
line has stopped; weak rows leave S5 out of the dispatch's error flag) and
the technology set-up that holds the kit's RC, with the block's factors in
``flow/rc_calibration.tcl`` (run tech-setup-2). The bench files were
committed as 1b23dc4 during global route; no layout input changed, and the
sign-off command ran on 1b23dc4. Nothing was stopped or resumed.

An earlier run of the same commit, signoff-10, ran on another machine whose
session ended in the ECO. Its figures up to the ECO (global route -25.3 ps,
extracted -15.8 ps, TNS -24.9 ps, hold -4.8 ps) equal signoff-11's.

Verdict
=======

``SIGNOFF FAIL scd (not signed off): 26 passed; failed: slack, clocks``::

    FAIL  slack   fail setup/func/SS: -0.014406 ns (at least 0),
                  sched.flipq.lane_count[7]$_SDFFE_PP0P_/QN to
                  sched.flipq.head_position[25]$_DFFE_PP_/D; 2 of 39462 endpoints miss
    FAIL  clocks  fail port_skew/func/SS/clk: 0.055441 ns (at most 0.05),
                  egress.egr_data[38]$_DFFE_PP_/CLK at 0.3992, mean 0.3437;
                  45 of 265 port registers over (TT 0.055964, 45; FF 0.058188, 54)
                  fail slew/func/TT and shift/TT: 91.615 ps (at most 60),
                  data[3].port.rd_data[47]$_DFFE_PP_/CLK; 2 of 18067 pins over

Every other check passed, among them bench (16 of 16), coverage, mutants,
equiv, gatesim, lvs, drc, electrical, parasitics, corners, power and ir.
Hold at FF is +0.4 ps (``hold_slack_ns`` 0.000447). ``--record`` wrote the
run's figures to ``runs/signoff.csv``.

The project's checks in the same make: RC correlation **pass** (1,000
paths, mean 2.45%, worst optimistic 15.2 ps, none over 20 ps); stage margins
**fail** (placement worst +229.3 ps of 256, pass; clock tree worst +114.1 ps
at ``sched.dispatch.entry_syndrome[690]``, 6 endpoints more than 15 ps over
its 85 ps margin; global route worst +12.9 ps of 58, pass); xprop pass; scan
shift pass (8 chains, 18,047 flops, 2 lockup latches); check-floorplan on
the final database 52.99% at the outline, 53.24% placed, SLVT 10.9%.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - peak resident
     - time
     - result
   * - synthesis
     - 4
     - 2.70 GiB
     - 6.1 min
     - 137,293 cells
   * - floorplan
     - 8
     - 0.55 GiB
     - 0.3 min
     - 52.99% at the frozen outline
   * - placement
     - 8
     - 1.63 GiB
     - 4.2 min
     -
   * - clock tree
     - 8
     - 2.67 GiB
     - 8.4 min
     -
   * - global route
     - 8
     - 4.87 GiB
     - 70.8 min
     - setup -43.1 ps before repair, -22.8 ps after setup repair, -25.3 ps
       (TNS -44.3 ps) after hold repair; hold +9.3 ps
   * - detailed route
     - 12
     - 36.57 GiB
     - 79.4 min
     - 51,659 violations at iteration 0, 0 after iteration 4
   * - antenna check, fill
     - 12
     - 2.33 GiB
     - 1.4 min
     -
   * - extraction before the ECO
     - 8
     - 4.06 GiB
     - 4.2 min
     - setup -15.8 ps (3 endpoints, TNS -24.9 ps), hold -4.8 ps
   * - ECO repair
     - 8
     - 6.36 GiB
     - 5.1 min
     - one clock buffer, 31 slew buffers, 2 resized, 6 pin swaps; setup
       -8.2 ps on estimates; 63 hold buffers
   * - ECO routing
     - 12
     - 37.58 GiB
     - 36.9 min
     - 9,685 violations at iteration 0, 0 after iteration 6
   * - threshold-voltage ECO
     - 8
     - 6.45 GiB
     - 3.7 min (with 3.8 min extraction)
     - 3 swaps; setup -14.4 ps, hold +4.4 ps
   * - final, GDS
     - 8
     - 4.55 GiB
     - 4.2 min
     -
   * - sign-off command
     - its own
     - 14.17 GiB
     - 40.0 min
     - SIGNOFF FAIL (slack, clocks)

Times and memory are GNU time's (``build/pd/mem``); GiB are of 1,048,576 kB.

Causes of the failures
======================

Read on the threshold-voltage ECO's database with its extraction (OpenSTA in
OpenROAD, slow corner):

* Setup, ``head_position[25]`` and ``[21]``: the path runs from
  ``sched.flipq.lane_count[7]`` through 27 cells, two long wires among them
  (47.6 ps of wire on ``wire917`` to ``wire916``, 143 ps slew at its end, and
  30.8 ps after ``rebuffer11923``). The capture register is clocked on the
  other half of the register tree, 337.0 ps against the launch's 385.5 ps,
  so 48.5 ps of skew work against the path. The ECO's setup repair sizes and
  swaps only and reached -8.2 ps on estimates; the rerouted nets and the
  threshold-voltage swaps ended at -14.4 ps. The two registers' outputs have
  over 600 ps of setup slack and their D hold slack is +30.6 ps at FF, SI
  +7.7 ps: a later clock for these two registers (useful skew, a clock
  buffer in front of each clock pin, with the hold repair after it) would
  meet the path. Not done in this run.
* Clock-pin slew: the leaf net ``clknet_leaf_406_clk_regs`` drives 17
  ``data[4].port`` registers beside its buffer (x = 258 um) and a branch of
  about 36 um to ``data[3].port.rd_data[23]``, ``[46]`` and ``[47]`` (x =
  222 um). The ECO gave ``rd_data[23]`` a clock buffer of its own (62.5 ps
  at the slow corner before the ECO, limit ``PD_ECO_CLOCK_SLEW`` 55 ps), so
  the leaf net's wires were routed again; after that ``rd_data[46]`` and
  ``[47]`` read 93 ps at the slow corner, 91.6 ps at TT. The ECO moves only
  the pin over the limit, not the other loads at the end of the same
  branch.
* Port skew: 57 of the egress registers are clocked at 0.39 to 0.40 ns at
  SS (the sign-off command's sink arrivals), against a mean of 0.344 ns
  for the 265 port registers. The cause in the tree (which leaf buffers, and
  why they stand late) was not read yet. signoff-8, on the RTL before
  6a15686, had 31.1 ps.
* Stage margins: the clock tree's worst endpoints are the dispatch's
  syndrome registers (``sched.dispatch.entry_syndrome``), whose setup at
  the clock tree is 114 ps more optimistic than routed, against a margin of
  85 ps. Not analysed further.

Not done
========

No ECO or flow change was tried on this run's databases. The layout
picture in ``runs/`` was not made again. The feed analyses (``make
ir-feeds``) and ``make margin-classes`` were not run.
