=================================
Per-layer RC calibration, route-7
=================================

The technology set-up (``scripts/tech_setup.py``, ``RC_CALIBRATION``)
scales the kit's resistance and capacitance of each layer for placement and
global-route estimates. This record compares those estimates with the
routed, extracted design of run route-7 (after the ECO stage, the database
that ``make signoff`` judged), with the scripts that ``make correlate`` runs:
``scripts/correlate_rc.tcl`` and ``scripts/correlate_stages.tcl``. Timing is
at the slow corner in the functional mode. The extraction is the flow's
(``rcx_patterns.rules``), not the sign-off command's.

Global-route delay against extracted delay, 1,000 worst setup paths
====================================================================

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - paths compared
     - 1,000
   * - mean absolute difference
     - 1.61%
   * - mean signed difference (global route longer)
     - +0.86%
   * - paths more than 20 ps optimistic at global route
     - 47 (limit 0)
   * - the 48 paths that start at syndrome-memory read data
     - 4.46% optimistic on average; 36 of the 47 above
   * - the other 952 paths
     - 1.13% pessimistic on average, 1.46% absolute

Wire length of the compared nets, routed against global route:

.. list-table::
   :header-rows: 1

   * - layer
     - routed (um)
     - global route (um)
     - ratio
   * - M2
     - 5,094.7
     - 5,306.1
     - 1.041
   * - M3
     - 7,623.9
     - 7,270.3
     - 0.954
   * - M4
     - 10,628.4
     - 10,188.7
     - 0.959
   * - M5
     - 3,009.6
     - 3,042.1
     - 1.011
   * - M6
     - 6,825.7
     - 6,839.1
     - 1.002
   * - M7
     - 151.8
     - 153.3
     - 1.010

The script also failed because the two netlists differ by 272 connected
instances that the ECO stage added after global routing (its hold buffers
among them); one compared path crosses a net whose pins changed.

Stage slack against routed slack, the same 1,000 endpoints
==========================================================

Margin is the stage's slack less the routed, extracted slack; a positive
margin is optimistic.

.. list-table::
   :header-rows: 1

   * - stage
     - mean margin (ps)
     - worst (ps)
     - endpoints over +15 ps
   * - placement (3_place)
     - +40.9
     - +265.4 at ``ingress.pin_data[9]``
     - 494
   * - clock tree (4_cts)
     - +9.2
     - +96.3 at ``colsyn.eng_done``
     - 466
   * - global route (5_1_grt)
     - -7.2
     - +72.5 at ``colsyn.eng_done``
     - 11

Decision
========

The layer factors stay at 1.00. Wire lengths agree within 5% on every
layer and path delays within 1.6% on average, with global route slightly
pessimistic, so no layer's resistance or capacitance is shown to be off.
The optimism is confined to the paths from the syndrome memories' read data
(4.5%, about 35 ps on 660 ps), which no factor of one layer would correct
without making the other 952 paths more pessimistic. Those paths need a
margin at global route, or the memories' clock buffers placed so that the
memories are clocked no later than the mean register arrival (they are
clocked 65 ps later in route-7). Placement is 41 ps optimistic on average
before the clock tree exists, which is why the placement-stage aim keeps
margin. These figures are from one run on the design before sign-off
passes; the final calibration comes from the signed-off run.
