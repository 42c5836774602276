===========================================================================
signoff-8: make signoff with stronger drivers on long wires at global route
===========================================================================

**SIGNOFF PASS**: 28 checks passed, none failed (not applicable: frozen,
antenna, rebuilt, levels, faults, record), and in the same ``make signoff``
both correlations pass: the RC correlation (mean 1.48%, 0 of 1,000 paths
more than 20 ps optimistic, worst 6.1 ps) and the stage margins (worst
+238.7, +79.4 and +7.2 ps against 256, 85 and 58 ps). Setup +12.2 ps at SS,
hold +3.1 ps at FF. Its release run (``signoff run --release``) passed
too, 29 checks with the record: release 1.1.

signoff-8 is the full run of the measure for the RC correlation: at global
route, each signal net whose driver has a drive of x1 or less and more than
8 fF of estimated wire at SS gets the next larger drive of its function,
threshold voltage and pins (``flow/weak_drivers.tcl``, commits f8e2ddc and
31de38e; the judgement on signoff-7's databases is in ``signoff-7.rst``).

How it ran
==========

The build folder was made from a copy of signoff-7's stages up to the clock
tree (technology set-up, synthesis, floorplan, placement, clock tree and
their content stamps). Their inputs are the same in both commits, so
``make`` kept them, and every stage from global route on ran here from
committed files, each once:

1. 27 December 05:11 UTC, ``make grt`` at f8e2ddc: the repair of slew and load
   and the swaps ran, and the timing repair after them stopped with
   EST-0104 (inconsistent parasitics state). The estimator keeps the nets of
   cells swapped outside the repair in a list that only an estimate from
   placement empties; commit 31de38e runs one before the global-route
   estimate. On signoff-7's global-route database the repair then ran.
2. 06:07 UTC, ``make -j6 signoff`` at 31de38e from global route on: global
   route, detailed route, antenna check and fill, the extraction and the
   ECO's repair (it wrote ``5_3_eco_repair.odb`` at 09:53 UTC). During it the
   checkout moved to 7be113f, which changes only documents and a comment in
   ``flow/eco_vt.tcl``. The make was stopped at 09:57 UTC, three minutes
   into the ECO's routing, and resumed on the same folder in step 3.
3. 27 December 10:12 UTC, ``make -j6 signoff SIGNOFF_FLAGS=--record`` on the
   same folder at 165b409 (documents only since 7be113f): every stage up to
   the ECO's repair kept its stamp, and the make ran the ECO's routing, the
   threshold-voltage ECO, the final database, the GDS, the views,
   ``signoff run --record`` (11:31 to 12:41 UTC), check-layout, scan-shift,
   xprop and correlate. It ended without an error.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - technology set-up to clock tree
     - signoff-7's (same content stamps): 137,404 cells after synthesis;
       setup +10.0 ps SS and hold +9.8 ps FF after the tree
     - \-
   * - global route
     - no overflow; before repair setup -245.2 ps and TNS -18.8 ns at SS, as
       signoff-7; 1,064 slew and 74 load misses: 2,303 buffers and 249
       resizes, as signoff-7. Drive swaps: 2,467 nets of drivers of x1 or
       less carry more than 8 fF of wire; 1,230 drivers take the next larger
       drive, 1,237 have none allowed; legalizing them moved cells by 44 um in
       all (at most 0.5 um). Setup repair on 367 endpoints (signoff-7: 547):
       52 buffers, 179 resizes, +10.1 ps at SS; hold repair on 1,471
       endpoints: 1,941 hold buffers, +3.1 ps at FF; 17 pins over the slew
       limit at the end (worst 494 ps, as signoff-7; the ECO repairs them);
       40,496 um2 (53%)
     - 102 min, beside signoff-7's sign-off
   * - detailed route
     - 52,492, 9,672, 6,915, 204, 13 and 0 violations after iterations 0 to
       5 at 12 threads (signoff-7: 52,075 to 0 in the same six); peak
       47.7 GB resident, up to 16 GB of the machine in swap; wrote
       ``5_2_drt.odb`` at 09:38 UTC
     - 103 min
   * - antenna check, fill
     - no antenna violation; wrote ``5_2_route.odb`` at 09:41 UTC
     - 3 min
   * - extraction before the ECO
     - setup **+12.6 ps** at SS (signoff-7: +7.9 ps), hold +0.2 ps at FF
       (signoff-7: -2.0 ps)
     - 6 min
   * - ECO repair
     - 26 slew misses: 27 buffers; no setup miss; 13 hold endpoints: 7 hold
       buffers; 305 nets to route again (the listed cells' nets and the scan
       flops' enable nets among them)
     - 6 min
   * - ECO routing
     - one attempt at 12 threads: 8,238, 952, 336, 27, 1, 1 and 0
       violations; 802 nets routed; peak 47.7 GB resident
     - 66 min
   * - threshold-voltage ECO
     - its extraction read setup +12.2 ps at SS and hold +1.3 ps at FF; no
       pin over the slew limit; the hold step moved 2 launching registers
       (``SDFHx1`` LVT to RVT) whose scan paths were under its 3 ps margin:
       hold +3.1 ps at FF, setup unchanged
     - 12 min
   * - final database, GDS, views
     - every view written and read back; the timing models agree with flat
       timing within 0.00 ps at each compared port, mode and corner
     - 7 min to the sign-off command, views beside it

Sign-off and the project's checks
=================================

``signoff run signoff/scd.toml --record --out build/signoff/scd``, 70
minutes: SIGNOFF PASS, 28 checks passed. From its report:

- slack: setup +12.2 ps at SS in func (``banks[1]``
  ``forward_select[27]`` to ``sched.dispatch.entry_nonzero[33]``), +58.4 ps
  at SS in shift; hold +3.1 ps at FF in both modes (a scan input,
  ``sched.dispatch.entry_syndrome[842]`` SI), +14.4 ps at TT and +23.5 ps
  (shift) or +27.1 ps (func) at SS; 79,244 timed endpoints.
- electrical: 0 pins over the slew or load limit at any corner; worst slew
  289.3 ps of 320 ps at SS, worst load 20.11 fF of 23.04 fF at FF.
- clocks: clock-pin slew 44.0 ps at TT (limit 60), port skew 31.1 ps at SS
  on ``clk`` (limit 50), 18,077 clock pins in each mode.
- ir: 1.46% on VDD (9.22 mV at ``banks[2]``), 1.32% on VSS; power 181.9 mW
  at SS, 127.6 mW of it in the memories' models and assumptions.
- drc, lvs, routing: pass; 0 router violations. 153,046 placed cells,
  20,670 um2 of cells, 53.29% of the core; 1.58 m of wire.

``runs/signoff.csv`` is this run's record (20 figures).

The project's checks in the same make: ``check-layout`` passes (53.29%
placed with taps and repairs, SLVT 16,041 of 153,046 logic cells, 10.5%; 8
chains of 2,254 or 2,255 flops, 2 lockup latches, 371 pins); ``scan-shift``
passes (8 chains, 18,039 flops, shifted on the final netlist); ``xprop``
passes; ``views`` wrote every view and its load checks passed.
``correlate`` passes on both criteria:

.. code-block:: text

    correlate_rc: 1000 paths compared, mean difference 1.48% (signed +1.44%), 0 more than 20 ps optimistic
    correlate_rc:   sched.flipq.lane_index[10]$_SDFFE_PP0P_/D   extracted 809.8 ps, global route 803.7 ps, optimistic 6.1 ps
    rc correlation: PASS mean 1.48% worst optimistic 6.1 ps
    correlate_stages: place 1000 endpoints, margin mean   +30.7 ps, worst  +238.7 ps, 0 over +15 ps with the stage margin of 256 ps
    correlate_stages: cts   1000 endpoints, margin mean    +5.3 ps, worst   +79.4 ps, 0 over +15 ps with the stage margin of 85 ps
    correlate_stages: grt   1000 endpoints, margin mean   -11.8 ps, worst    +7.2 ps, 0 over +15 ps with the stage margin of 58 ps
    stage margins: PASS

The layout picture ``runs/routed.png`` is this run's final database.

Release run
===========

``signoff run signoff/scd.toml --release --out`` a folder of its own, at
commit 233d160 (the record above in ``runs/signoff.csv``, and
``signoff/pending`` removed, since nothing fails under it), on the same build
folder, 27 December 12:46 to 13:47 UTC: **SIGNOFF PASS**, 29 checks passed
(not applicable: frozen, antenna, rebuilt, levels, faults). The record check
compared the 22 recorded items with this run's and passed; every figure
above is the same in both runs. This is release 1.1 (git tag ``v1.1`` on
233d160).

RC correlation on this run
==========================

``scripts/correlate_rc.tcl`` compares the global-route database with the
routed database before the ECO and its extraction, which were final at
09:47 UTC; it ran beside the flow on this run's files (its own output
folder, 09:47 to 09:56 UTC):

.. code-block:: text

    correlate_rc: 1000 paths compared, mean difference 1.48% (signed +1.44%), 0 more than 20 ps optimistic
    correlate_rc:   sched.flipq.lane_index[10]$_SDFFE_PP0P_/D   extracted 809.8 ps, global route 803.7 ps, optimistic 6.1 ps
    rc correlation: PASS mean 1.48% worst optimistic 6.1 ps

signoff-7 read 1 path over 20 ps (24.6 ps) and a mean of 1.72% on the same
criterion. ``make correlate`` in step 3 read the same databases and gave the
same figures. On the compared nets the routed wire is within 5% of the
global route's on every layer (M3 0.948, M4 0.964, M2 1.012 routed to
global route).
