=====================================================================
signoff-8: make signoff with stronger drivers on long wires (running)
=====================================================================

signoff-8 is the full run of the measure for the RC correlation: at global
route, each signal net whose driver has a drive of x1 or less and more than
8 fF of estimated wire at SS gets the next larger drive of its function,
threshold voltage and pins (``flow/weak_drivers.tcl``, commits f8e2ddc and
31de38e; the judgement on signoff-7's databases is in ``signoff-7.rst``).
It has **no result yet**: this record holds the stages that have finished.

How it runs
===========

The build folder was made from a copy of signoff-7's stages up to the clock
tree (technology set-up, synthesis, floorplan, placement, clock tree and
their content stamps). Their inputs are the same in both commits, so ``make``
kept them, and every stage from global route on runs here from committed
files. ``make -j6 signoff SIGNOFF_FLAGS="--record --release"`` runs it; the
sign-off command takes ``--record`` and ``--release`` only in separate runs
(signoff-7), so its record will be written by ``signoff run --record`` in a
run of its own.

1. 27 December 05:11 UTC, ``make grt`` at f8e2ddc: the repair of slew and load
   and the swaps ran, and the timing repair after them stopped with
   EST-0104 (inconsistent parasitics state). The estimator keeps the nets of
   cells swapped outside the repair in a list that only an estimate from
   placement empties; commit 31de38e runs one before the global-route
   estimate. On signoff-7's global-route database the repair then ran.
2. 06:07 UTC, ``make -j6 signoff`` at 31de38e from global route on. During
   its detailed route the checkout moved to 7be113f, which changes only
   documents and a comment in ``flow/eco_vt.tcl``; that stage has not run
   yet and reads the file when it starts.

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
       (signoff-7: -2.0 ps); the ECO's repair started at 09:47 UTC
     - 6 min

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
criterion. The stage margins and the sign-off verdict of this run are not
measured yet.
