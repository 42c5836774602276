=====================================
place-1: first placement at full size
=====================================

The first synthesis of the full RTL (three slices) gave 136,618 cells and
18,787 flops, against the plan's estimate of 48,000 instances, so the outline
computed for 53% utilization is a 378.4 x 190.1 um core (382.8 x 194.4 um die)
instead of the trial 322 x 161 um.

Global placement with timing-driven mode spent over 30 minutes in one
rebuffering iteration and was stopped. Both runs below use plain global
placement, then repair_design, detailed placement and repair_timing.

.. list-table::
   :header-rows: 1

   * - run
     - repair_timing
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
   * - before repair
     - none
     - -665.5
     - -1,338.6
     - 4,505
   * - place-1
     - worst 10%, 4 passes
     - -348.3
     - -477.5
     - 3,454
   * - place-1r
     - all endpoints
     - -201.5
     - -266.4
     - 3,129

Failing endpoints of place-1r grouped by unit::

    1277  worst -156.9  sched.dispatch -> sched.dispatch
     210  worst -201.5  sched.flipq -> sched.flipq
     246  worst -129.5  ingress.ing_wr_addr -> data[0..5].port
     114  worst -129.2  data[4].port -> data[4].port
      91  worst -146.7  banks[k].synbank -> macro pins (wmask, wdata)
       3  worst -146.5  sched.dispatch -> sched.window
          worst -142.1  egress.tag_read -> egress.residue
          worst -133.2  ingress.buffer_read -> ingress.beat_index, credits_owed

Causes read from the paths: the flip queue selects a result lane and its
position in 28 levels of logic; the dispatcher assigns rows to lanes through a
chain that starts at its in-flight count; the ingress write request is decided
at the ingress and decoded again at each data port across up to 300 um of wire,
with no register at the far end; the bank's write mask fans out from logic to
64 macro pins. These are RTL causes, not floorplan ones: synthesis alone
reports -204 ps with ideal clocks. The fix is in the RTL (run place-2).

``signoff run --early`` on the place-1r database passed lock, placement (taps),
exceptions, constrained and sdc. Hold, clock tree, routing, IR drop and DRC
were not run. The placement checks of ``scripts/check_floorplan.tcl`` passed.
