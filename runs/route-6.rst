=================================================
route-5 to route-7: detailed route of grt-5, clean
=================================================

The build folder was lost with the machine, so ``make grt`` rebuilt the
design from the committed files on a new machine of the same kind (run
grt-5, commit 67a439a). Every stage repeated its earlier figures: cts-4's
6,215 hold buffers and 40,027 um2, and grt-4's 2,146 hold buffers, setup
+8.6 ps and area 40,252 um2. The stages took 4 minutes for synthesis, under
one for the floorplan, 3 for placement, 4 for the clock tree and 37 for
global routing with its repair, on 8 threads.

Detailed routing then ran three times on the grt-5 database, with
``flow/route.tcl`` on 12 threads.

- route-5 (commit 7b6be7a, end iteration 3) ran the first two iterations in
  16 and 15 minutes, against 43 and about 47 in route-4 on the old machine,
  with the same 43,166 violations after iteration 0 and 6,221 after
  iteration 1. It was stopped at the start of iteration 2, so that the run
  could go on to the marker-repair iterations in the time that this
  machine's speed left.
- route-6 (commit a211efa, end iteration 12) routed to no violation after
  iteration 6, in 44 minutes, and found no antenna violation. It then
  stopped in ``filler_placement`` with DPL-0050, "No fillers found for
  RVTN": the filler placer matches each gap to the threshold-voltage implant
  of the cells beside it, and was given the LVT fill cells only.
- route-7 (commit b4fa978) is the same detailed route, with antenna repair
  and fill split into a stage of their own (``flow/route_fill.tcl``), which
  fills with the fill cells of all three flavours. On the route-6 database
  that fill placed 256,790 fillers in 4 seconds. route-7 repeated route-6's
  violation counts iteration by iteration and ended with none, in 56 min 26 s
  (iteration 1 took 20 min 16 s against 15 min 44 s: the machine was at
  the end of its memory, with 0.6 GB in swap). It found no antenna
  violation, and the fill placed the same 256,790 fillers. Its database is
  the one that the ECO stage and sign-off read.

.. list-table:: route-6, by iteration
   :header-rows: 1

   * - step
     - time
     - violations after it
   * - pin access and track assignment
     - 2 min 25 s
     -
   * - iteration 0 (rip up all)
     - 14 min 7 s
     - 43,166
   * - iteration 1 (rip up all)
     - 15 min 44 s
     - 6,221
   * - iteration 2 (rip up all)
     - 8 min 53 s
     - 4,524
   * - iteration 3 (markers)
     - 3 min 53 s
     - 60
   * - iterations 4 and 5 (guides)
     - 19 s
     - 7, 7
   * - iteration 6 (stubborn tiles)
     - 58 s
     - 0
   * - whole detailed route
     - 44 min 0 s, peak 47.7 GB
     - 0

After iteration 2 the violations were still mostly end-of-line keep-outs
on M2 (1,689) and spacing on M3 (553); the first marker-repair iteration
cleared all but 60 of them. The routed design has 1,562 mm of wire (M2
280, M3 432, M4 355, M5 206, M6 263, M7 27 mm) and 1,754,317 vias. The
earlier runs route-2, route-3 and route-4 never reached iteration 3 and so
never saw this drop; the counts that they left after iteration 1 did not
mean that the router had stalled.
