====================================================
grt-4: global routing with larger M2 and M3 reserves
====================================================

Route-3 left 12,414 markers after two iterations, 88% of them on M2 and M3
and 89% in the logic band between the macro rows. A scratch count of those
markers in 10 x 10 um bins of the cts-4 database, against the standard-cell
area of each bin (macros taken out), showed that they do not follow cell
density:

.. list-table::
   :header-rows: 1

   * - cell density of the bin
     - bins
     - markers per bin
   * - 0.2
     - 58
     - 6.8
   * - 0.3
     - 56
     - 20.0
   * - 0.4
     - 128
     - 45.7
   * - 0.5
     - 205
     - 22.1
   * - 0.6
     - 28
     - 10.3

The worst bins (x 210 to 260 um, y 70 to 100 um, and the tops of the
syndrome-macro channels at y 30 to 40 um) hold 37 to 49% cells. The markers
follow the wires that cross the band, while grt-3 used M5 and M7 at 10% and
1% of their capacity. Global routing alone, without repair, was run on the
cts-4 database in a scratch session with four sets of reserves:

.. list-table::
   :header-rows: 1

   * - reserve M2 / M3 / M4 / M5 to M7
     - M2 demand
     - M3 demand
     - M5 demand
     - wire (um)
     - overflow
   * - 25 / 10 / 10 / 10% (grt-3)
     - 655,747
     - 854,884
     - 207,671
     - 1,810,254
     - 0
   * - 35 / 30 / 15 / 10%
     - 579,741
     - 771,466
     - 295,518
     - 1,826,791
     - 0
   * - 45 / 40 / 20 / 10%
     - 517,880
     - 697,724
     - 374,976
     - 1,848,157
     - 0 (4 extra iterations)
   * - 50 / 50 / 30 / 10%
     - 502,725
     - 645,776
     - 450,148
     - 1,886,504
     - 0 (10 extra iterations)

The flow now keeps 45% of M2, 40% of M3, 20% of M4 and 10% of M5 to M7
(commit 5ef64cd). That takes a fifth of the M2 and M3 demand upward for 2%
more wire and leaves the router some slack, where 50% needed ten extra
iterations. Run grt-4 is the global-route stage of that commit on cts-4::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1100180        525979           47.81%             0 /  0 /  0
    M3             1560750        712515           45.65%             0 /  0 /  0
    M4             1583993        571077           36.05%             0 /  0 /  0
    M5             1958376        363204           18.55%             0 /  0 /  0
    M6             1657479        465321           28.07%             0 /  0 /  0
    M7             1682466         48932            2.91%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - point
     - setup slow (ps)
     - TNS (ns)
     - hold slow (ps)
     - hold fast (ps)
     - area (um2)
   * - grt-4, before repair
     - -21.0
     - -4.57
     - not reported
     - not reported
     - 40,027 (53%)
   * - grt-4, after repair and legalization
     - +8.6
     - 0
     - +19.9
     - +9.5
     - 40,252 (53%)

Repair buffered 213 nets for slew (401 buffers), sized 152 cells and added 55
buffers for setup, and added 2,146 hold buffers for 1,692 failing endpoints,
again led by scan inputs (worst -37.9 ps before repair). The worst setup path
still runs from a syndrome macro's read data into the dispatch's row-nonzero
flags: the macro's clock pin is reached after 385.4 ps and the capturing flop
after 320.9 ps. The stage took 48 minutes at 8 threads, most of it in hold
repair.
