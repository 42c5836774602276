=======================
cts-1: first clock tree
=======================

The tree is built over the registers of place-3 with SLVT buffers, sinks
clustered 20 at a time within 40 um, and the wire model of M5. The 30 clock
pins of the 18 macros are taken off the clock net first and joined afterwards
to the nearest leaf buffer that is reached from ``clk`` through buffers alone,
5.8 to 14.2 um away. The SDC is then read again with the tree built, and
setup and hold are repaired at both corners.

Two tool problems cost a run each. With both corners loaded the tree builder
stopped on its dummy load (``CTS-0118 No phyiscal master cell found for dummy
cell INVx3_ASAP7_75t_L``), so the tree is built without dummy loads. A
``dbBox`` has no ``xCenter`` method, so distances are taken from the box
corners.

.. list-table::
   :header-rows: 1

   * - point
     - setup slow (ps)
     - hold slow (ps)
     - setup fast (ps)
     - hold fast (ps)
   * - after the tree, before repair
     - -51.1
     - -84.3 (worst of both)
     -
     -
   * - cts-1, after repair
     - +10.1
     - +11.2
     - +203.1
     - +9.9

Setup repair fixed 115 endpoints with 28 buffers and 338 resized cells. Hold
repair inserted 5,454 buffers at 3,340 endpoints, most of them on the ingress
inputs, whose minimum input delay of 0 ps meets a clock latency of about
210 ps at the fast corner, and on the data macros' inputs. Area rose from
39,008 to 39,853 um2 (56%).

Register clock latency at the slow corner reads 271 to 348 ps (mean 314 ps)
and 175 to 244 ps at the fast corner. The clock gates stand higher in the
tree, at about 147 ps. The worst port register is an egress output register,
25 ps later than the mean at the slow corner and 21 ps at the fast one. These
figures come from placement parasitics and an own script, not from sign-off.
