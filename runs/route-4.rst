=====================================================
route-4: detailed route of grt-4, cut off in iteration 1
=====================================================

route-4 routed the grt-4 database (the cts-4 clock tree, global-route
reserves of 45% on M2, 40% on M3, 20% on M4 and 10% on M5 to M7) with
``flow/route.tcl`` of commit 5ef64cd on 12 threads. The machine was shut
down during its second iteration, so it left no routed database; the
figures below are from its log, read while it ran.

.. list-table::
   :header-rows: 1

   * - step
     - route-3 (grt-3, 8 threads)
     - route-4 (grt-4, 12 threads)
   * - pin access
     - 7 min
     - 7 min 42 s
   * - iteration 0
     - 49 min, 59,445 violations
     - 43 min, 43,166 violations
   * - iteration 1 at 70%
     - 39 min, 34,369 violations
     - 33 min, 22,870 violations
   * - peak memory
     - 45.9 GB
     - 46.5 GB

The router's table after iteration 0 of route-4, largest groups::

    M2 eolKeepOut 15,267   M2 Recheck 6,528   M3 Recheck 4,013
    M2 Short       3,116   M2 EOL     2,453   M3 Metal Spacing 2,086

The new reserves cut the first iteration's violations by 27%, most of it on
M3, whose spacing violations fell from the largest group of route-3 to the
sixth. M2 end-of-line keep-outs are still a third of the count. Twelve
threads ran the iterations 1.15 to 1.26 times as fast as eight, for the same
memory.

A scratch binning of the iteration-0 markers against the cell density of
the same 10 um squares found the markers densest in squares of about 40%
cell density, not in the densest ones: at x = 210 to 260 um, y = 70 to
100 um, and at the tops of the channels between the syndrome memories
(y = 30 to 40 um). Pin access next to the memories' pin edges, not
crowding, is the likely cause there; it has not been confirmed.
