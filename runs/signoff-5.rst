=====================================================================
signoff-5 and signoff-6: the ECO stages again on signoff-4's routing
=====================================================================

Both runs are ``make -j6 signoff SIGNOFF_FLAGS=--record`` in a clone of the
repository whose ``build`` is signoff-4's build folder. The stages rerun
when the content of their inputs changes, so technology set-up, synthesis,
floorplan, placement, clock tree, global and detailed route kept signoff-4's
results (their inputs are the same files in bd445a5 and in these commits);
antenna check and fill ran again (a changed setting in its stamp, with
nothing to repair, as in signoff-4), and the timing ECO, its routing, the
threshold-voltage ECO, the final database, GDS, views, the sign-off command
and the project's own checks ran from the commit named. Neither run began
from an empty folder, so neither is a release run.

Changes from signoff-4 (runs/signoff-4.rst)
===========================================

signoff-5 ran commit c6b2faa, which carries these changes to the ECO stages:

- The ECO (``flow/eco.tcl``) repairs every net whose pins it changed a second
  time with a wire limit of 100 um (``PD_ECO_MAX_WIRE``). In signoff-4 the
  ECO's slew repair had left the test enable of a cloned clock gate 161 um
  from its new BUFx16f driver, estimated at 217 ps and extracted at 360 ps
  against the 320 ps limit. Over signoff-4's ECO, the load pins of new nets
  read 1.15 times slower extracted than estimated (median of 757), and the
  three estimated above 100 ps read 1.7 to 2.0 times slower. A limit of
  150 um on the whole design, tried first, moved that driver only to 141 um.
- Each attempt of the ECO's routing (``flow/eco_route.tcl``) is a session of
  its own: an attempt that stops with DRT-1231 names its cells and exits,
  and make starts the next attempt, which routes their nets from scratch.
  In signoff-4 the second ``detailed_route`` in the failed attempt's session
  began with the first attempt's 462 markers and kept exactly 462 to its
  end. The routing runs up to 12 iterations, as the main route, and the
  stage logs the markers left.
- ``colsyn.acc[377]`` joins ``flow/eco_access.txt``, since signoff-4's
  DRT-1231 named its SI pin.

signoff-6 ran commit af3f816, which adds one fix found in signoff-5:

- The threshold-voltage ECO (``flow/eco_vt.tcl``) applies its flavour swaps
  to a fresh copy of the routed database and writes that copy. In the
  stage's own session the incremental global router watches the block, and
  there every net of a swapped cell lost its wires. signoff-5's 13 open nets
  are the nets of the four cells that this stage swapped (``_183520_``,
  ``_182471_``, ``_196608_`` and ``_196657_``). signoff-4's 9 open nets had
  been put down to the ECO's routing; the five that its report names are nets
  of the first three of those cells (its other four were not listed by name). The ECO's routed database had
  every one of them routed, and the same four swaps made on a copy read
  without the router kept every wire. The stage now counts the signal nets
  without wires on the copy before and after the swaps and fails if the
  count changes; in signoff-6 it read 0 and 0, and 13 on the stage's own
  block.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - result (signoff-5; signoff-6 reran only the last three)
     - time
   * - antenna check, fill, extraction
     - no antenna violation; extracted before the ECO: setup -40.3 ps at SS,
       as signoff-4
     - 10 min
   * - ECO repair
     - 230 slew and 4 load misses: 281 buffers in 233 nets and 21 resizes;
       the second repair of the 569 changed nets with the 100 um limit found
       one long wire and put 2 buffers on it, so that the clock gate's test
       enable is 50 um from a BUFx6f; setup -40.1 to +5.2 ps on estimates (44
       endpoints, 14 resizes); 66 hold buffers for 99 endpoints; 1,235 nets
       to route
     - 7 min
   * - ECO routing
     - one attempt, no DRT-1231: 1,771 signal nets without wires (492
       scan-enable nets among them); 10,908, 560, 241, 2, 5, 5 and 0
       violations after iterations 0 to 6; 0 markers left; peak 47.7 GB
       resident (the router's figure) at 12 threads
     - 60 min
   * - threshold-voltage ECO
     - extracted after the ECO: setup -4.1 ps at SS (7 endpoints), no pin
       over the slew limit; four swaps to SLVT took setup to +5.0 ps; hold
       +1.5 ps at FF
     - 15 min
   * - final database, GDS, views
     - as signoff-4's flow, from the database above
     - 15 min

Sign-off
========

signoff-5 (c6b2faa): **SIGNOFF FAIL**, 24 checks passed; failed routing,
lvs and parasitics, all on the 13 nets that the threshold-voltage ECO left
without wires (``_098072_``, ``_126236_``, ``_038016_``, ``_126205_``,
``_125255_`` and 8 more); the command found 0 shorts, 0 routing rule
violations and 0 DRC violations. Every other check passed, electrical among
them (0 slew pins: worst 311.9 ps at SS at ``_229058_/B1``; worst load
20.8 fF of 23.04 fF at FF). Slack: setup +5.02 ps at SS in func
(``banks[1]`` read data to ``sched.dispatch.entry_nonzero[33]``), +56.1 ps
in shift; hold +1.48 ps at FF in both modes. ir 1.46% VDD, 1.32% VSS; power
181.7 mW at SS; clock-pin slew 49.2 ps at TT; port skew 29.2 ps on ``clk``
at SS; coverage 99.4% lines and 99.3% branches; mutants 29 of 30 and 18 of
20. The project's checks: check-layout, scan-shift and xprop pass; the
views' models match flat timing within 0.00 ps; correlate fails (RC: mean
1.83%, 120 paths over 20 ps optimistic, worst 54.7 ps, as signoff-4, since
global and detailed route are signoff-4's; stage margins: worst +269.9,
+82.5 and +33.0 ps, none over 15 ps with its margin, but the script fails
on the 13 nets without parasitics).

signoff-6 (af3f816): **SIGNOFF PASS**, 27 checks passed; not applicable:
lock (none beside the clone; ``signoff run --only lock`` from the main
checkout afterwards passed), frozen, antenna, rebuilt, levels, faults,
record (20 figures written to ``runs/signoff.csv``). The run took 20:00 to
21:10 UTC: threshold-voltage ECO, final database, GDS and views in 15
minutes, the sign-off command in 55 minutes beside the project's checks.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - routing, lvs, parasitics
     - 0 of 154,878 signal nets open, 0 shorts, 0 routing rule violations;
       every loaded net has full parasitics at SS, TT and FF;
       1,583,484 um of wire, 1,840,820 vias
   * - slack
     - setup +5.02 ps at SS in func (``banks[1]`` read data to
       ``sched.dispatch.entry_nonzero[33]``), +56.1 ps in shift; hold
       +1.48 ps at FF in both modes (``slices[2]`` to a dispatch scan input);
       output setup and hold, recovery, pulse width and period met
   * - electrical
     - 0 pins over the slew limit (worst 311.9 ps at SS, ``_229058_/B1``;
       the clock gate's test enable of signoff-4 is no longer the worst);
       capacitance worst 20.8 fF of 23.04 fF at FF; every port buffered
   * - clocks
     - 49.2 ps clock-pin slew at TT; port skew 29.2 ps on ``clk`` at SS
       (limit 50 ps), 2.9 ps on ``pclk``
   * - ir, power
     - 1.46% VDD (9.2 mV at ``banks[2]``), 1.32% VSS; 181.7 mW at SS,
       127.6 mW of it in the memories
   * - drc, grid, macros, gatesim, equiv, crossings, corners, sdc,
       constrained, exceptions, placement, size, structure, design, rtl,
       bench, coverage, mutants, goals
     - pass; coverage 99.4% lines and 99.3% branches, mutants 29 of 30 and
       18 of 20

The project's checks on the same run: ``make check-layout`` passes (SLVT
10.5% of 152,375 logic cells; utilization 52.99% at the outline, 53.10%
placed), ``make scan-shift`` passes (8 chains, 18,039 flops, 2 lockup
latches), ``make xprop`` passes, the views load and their models agree with
flat timing to 0.00 ps, and ``make correlate`` fails: the stage margins pass
(worst +269.9, +82.5 and +33.0 ps; none over 15 ps with the margins of 256,
85 and 58 ps), and the RC correlation fails as in signoff-4 (mean 1.83%, 120
of 1,000 paths more than 20 ps optimistic, worst 54.7 ps), since it compares
signoff-4's global-route and routed databases. runs/rc-calibration-4.rst
re-scores those databases with capacitance factors on M4 to M6.

Release bars on the same database
=================================

``signoff run signoff/scd.toml --release --out build/signoff/scd-release``
then ran from the main checkout at commit 8adac9b (whose design and flow
files are af3f816's) on signoff-6's build folder, 21:10 to 22:12 UTC:
**SIGNOFF PASS**, 29 checks passed, among them lock (the locked limits
compared) and record (22 figures equal to ``runs/signoff.csv``); not
applicable: frozen, antenna, rebuilt, levels, faults. The bars hold on this
database; it is still not a release, for the reason below.

What this run is not
====================

- It is not a run from an empty build folder: the stages up to detailed
  route are signoff-4's, made from the same files. A release needs one
  ``make signoff`` from a clean checkout of this flow (about five and a half
  hours on this machine, going by signoff-4).
- The RC correlation, part of the closure criteria, fails on it.
- Hold at FF is +1.48 ps and setup at SS +5.02 ps; the margins are thin,
  and the worst slew (311.9 ps) is 8 ps under its limit.
- Detailed routing and the ECO's routing still peak at 47.7 GB resident on
  this 47 GB machine, with swap in use.
