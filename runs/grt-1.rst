===============================================
grt-1: global-route congestion at the clock gap
===============================================

The first global route of the cts-1 database, with 40% of M2 and 25% of M3 to
M7 held in reserve, had not converged after 50 minutes. It spent most of that
time in the router's congestion loop, which it restarted each time it dropped
the double-spacing rule of one of the tree's 123 root nets::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_regs
    [INFO GRT-0102] Start extra iteration 1/3

The stage now takes those rules off before it routes. Probes of the same
database with the rules off and 10 congestion iterations gave:

.. list-table::
   :header-rows: 1

   * - reserve M2 / M3 to M7
     - M2
     - M4
     - M6
     - total overflow
     - runtime
   * - 40% / 25%
     - 238
     - 1,170
     - 729
     - 2,189
     - 22 min
   * - 30% / 15%
     - 7
     - 14
     - 10
     - 35
     - 13 min
   * - 25% / 10%
     - 0
     - 0
     - 0
     - 0
     - 9 min

Of the overflow with 40% and 25%, 2,106 was horizontal, and most of it lay
within 20 um of the middle of the south edge, around the clock gap between
banks 5 and 6. Bank 6's data and address nets appear 1,387 times among the 946
overflowed gcells there in the congestion report. The placer had put part of the
logic of banks 5 and 6 into the 12 um clock gap, on the side of each macro
that has no pins, so those nets had to cross their macro, where M1 to M4 are
blocked and only M6 runs horizontally. Bank 6's connections had their tenth
percentile at x = 190.8 um, inside the gap, while the macro spans 196.5 to
204.9 um with its pins on the east edge.

The floorplan now puts a placement blockage over the clock gap, from the core
edge to the top of the syndrome row, and the routing reserve is 30% on M2 and
15% above. Vertical layers stay lightly used (M5 at 11 to 21%, M7 under 4%),
because the data flows east and west along the 2:1 outline.
