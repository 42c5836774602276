=======================================
grt-2: global route of the cts-2 design
=======================================

The cts-2 database (clock gap blocked, RTL of commit 593030b) routes globally
without overflow in 5 minutes with 25% of M2 and 10% of M3 to M7 held in
reserve::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1410221        651486           46.20%             0 /  0 /  0
    M4             1630937        630321           38.65%             0 /  0 /  0
    M6             1560000        455514           29.20%             0 /  0 /  0
    Total         10233389       2740962           26.78%             0 /  0 /  0

A first attempt at 30% and 15% was stopped after 12 congestion iterations
that had not cleared the overflow. A second attempt stopped when the
legalizer could not place one repeater that slew repair had put on a net
across a data macro (``DPL-0036``), so the stage now lets the legalizer move a
cell further.

.. list-table::
   :header-rows: 1

   * - point
     - setup slow (ps)
     - TNS (ns)
     - hold slow (ps)
     - hold fast (ps)
   * - cts-2, placement parasitics
     - +7.4
     - 0
     - +15.5
     - +9.7
   * - grt-2, global-route parasitics, before repair
     - -125.9
     - -14.9
     - -18.9
     - -36.7
   * - grt-2, after slew and setup repair
     - +10.0
     - 0
     - -50.9 (worst of both)
     -
   * - grt-2, after hold repair and legalization
     - -27.4
     - -0.25
     - +25.9
     - +8.9

Global-route parasitics cost 133 ps of setup against placement parasitics on
the worst path, and 338 endpoints failed. Slew repair added 908 buffers, and
setup repair 80 buffers and 352 resized cells, which brought setup back to
+10.0 ps. Hold repair then found 1,798 failing endpoints, the worst on a scan
input (``sched.xbar.upd_done_high[9]/SI``), where the clock skew between
neighbouring chain flops exceeds the short QN to SI path at the fast corner.
Hold repair with global-route parasitics took 55 minutes on one core and
inserted 2,807 buffers. The hold buffers and their legalization cost setup
37 ps again, so the stage ends at -27.4 ps (TNS -0.25 ns) with no overflow
after the incremental reroutes. The failing paths run inside the flip
queue's head select (``sched.flipq.head_slot`` to ``head_row`` and
``head_bank``) and in the slices' second and third stages. Area is
40,271 um2 (56%).

Detailed routing (route-1) was started from this database with 14 threads.
Pin access took 10 minutes, and the first iteration reported 37,246
violations at 60%, which is usual for a first pass. It was stopped after 33
minutes because its memory had grown to 40 GB of the machine's 47 GB. The
router's memory grows with its thread count, so the next attempt needs fewer
threads.
