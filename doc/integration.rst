=============================
Polmont-SCD integration notes
=============================

The block is delivered as the frozen layout of run signoff-12 with the
line-idle ECO (specification, Line-idle ECO), signed off by run signoff-13
(``runs/signoff-13.rst``): SIGNOFF PASS with ``signoff/scd_eco.toml`` and
both correlations, setup +7.3 ps at SS, hold +0.4 ps at FF and port skew
of 25.7 ps on ``clk``. The ECO adds nine cells and moves none, so the outline, pins, clock
tree and placement below are those of signoff-12. ``make signoff`` writes the
ECO's hand-off views into ``build/eco/scd/views``. Other figures on this
page come from run signoff-12 (``runs/signoff-12.rst``) on the frozen RTL
(commit 6a15686), unless another run is named. That run
is ``make signoff`` on the flow of commit 55b419f: its stages up to detailed
routing and fill are those of run signoff-11, which ran from an empty build
folder, and its ECO stages ran again with the clock and useful-skew changes
described in the specification. The sign-off command gave SIGNOFF PASS on
its final database, the project's correlation checks pass on it, and the
views described here are that run's. The open items are listed at the end.


The block
=========

``scd`` is one hard-decision staircase FEC decoder slice, a flat hard macro in
ASAP7 with a 1.0 GHz core clock. It takes 128 bits of coded line a cycle on
the west edge and hands 128-bit payload words to the client framer on the east
edge, and it is configured through an APB4 slave on the south edge. The die is
a 2:1 rectangle of 395.280 x 198.720 um (78,550 um2) around a core of 390.960
x 194.400 um, filled to 52.99% by about 153,000 standard cells and 18 memory
macros (run signoff-12). Six ``fakeram7_256x256`` data macros stand in a row
along the north edge, and twelve ``fakeregfile_64x64`` syndrome macros along
the middle of the south edge. Signals use M1 to M7, and M8 and M9 carry power only. The
functions of the ports and registers are specified in *Polmont-SCD
interface*.


Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Domain
   * - ``clk``
     - 1.000 ns
     - 10.0 ns
     - core, ingress and egress
   * - ``pclk``
     - 10.0 ns
     - 10.0 ns
     - APB slave

In ``func`` the two clocks are asynchronous, and you can drive them from
unrelated sources. Every path between them lies inside the block, where it is
bounded to one core period, so the top level needs no constraint between them
for this block. In ``shift`` both pins take the tester clock at 100 MHz with
one waveform and are timed as one clock, with both edges at the pins at the
same moment. Any skew that your clock network adds between the two pins in
``shift`` therefore counts against the hold of the chain steps and crossings
from one clock to the other. Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks.

Both resets are active low. Each is asserted asynchronously and released into
its own domain through a synchronizer. Both clocks must run while either reset
is low. When you apply both, each must meet its own minimum, and they can
start and end in any order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - While low
     - Cleared
   * - ``rst_n``
     - 3 ``pclk`` + 4 ``clk`` periods (34 ns in ``func``, 70 ns in ``shift``)
     - ``ing_credit`` and ``egr_valid`` are low from the first ``clk`` edge
       after ``rst_n`` falls (a word transferred at that edge belongs to the
       lost block), and an access to CTRL, CMD or a counter snapshot ends with
       ``pslverr``
     - the window, so the blocks held and the block being sent are lost, the
       input buffer, the counters and their snapshot, a flush in progress, and
       the core's copy of the mode, which becomes 0 (strong). The macro
       contents are not cleared
   * - ``presetn``
     - 2 ``pclk`` + 5 ``clk`` periods (25 ns in ``func``, 70 ns in ``shift``)
     - the slave accepts no access (``pready`` and ``pslverr`` low,
       ``prdata`` zero)
     - the APB registers. The core keeps its configuration and counters and
       goes on decoding

After ``rst_n`` rises, STATUS bit 0 falls within 5 ``pclk`` cycles. An access
to a core register that is decided at the first or second ``pclk`` edge after
``rst_n`` rises ends with ``pslverr``, and one decided at the fifth edge or
later is served. After ``rst_n`` alone CTRL reads 0, so you must write the
mode again to use one other than strong.

The ingress starts its credits after the core reset. The sender's credit count
must be reset to zero by the same ``rst_n``. The internal reset ends two or
three ``clk`` edges after ``rst_n`` rises, and 16 cycles later the ingress
returns 8 credits, one a cycle. The sender must have left reset, with a count
of zero, no later than 16 cycles after ``rst_n`` rises, or it loses initial
credits. Until the first beat with ``ing_sync`` high the ingress drops every
beat and returns its credit.

Every path from a reset pin is bounded to 1 ns
(``set_max_delay -ignore_clock_latency``) and has no hold check.


Port timing budgets
===================

Each port delay is the part of the clock period that your side of the
boundary takes. Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every
output drives 10 fF in the block's timing. The derates are 5% on cells and
wires and 10% on the memories.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, max (ps)
     - Outside, min (ps)
     - Inside (ps)
   * - ``ing_data[127:0]``, ``ing_valid``, ``ing_sync`` (in)
     - ``clk``
     - 650
     - 0
     - 320 to the first flop
   * - ``ing_credit`` (out)
     - ``clk``
     - 650
     - 0
     - 320 from a flop
   * - ``egr_ready`` (in)
     - ``clk``
     - 450
     - 0
     - 520 to the output register's load enable
   * - ``egr_data[127:0]``, ``egr_valid`` (out)
     - ``clk``
     - 450
     - 0
     - 520 from flops
   * - ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``,
       ``pstrb[3:0]``, ``pprot[2:0]`` (in)
     - ``pclk``
     - 4,000
     - 0
     - 5,970
   * - ``prdata[31:0]``, ``pready``, ``pslverr`` (out)
     - ``pclk``
     - 4,000
     - 0
     - 5,970
   * - ``scan_in[7:0]`` (in), ``scan_out[7:0]`` (out), in ``shift``
     - ``clk``
     - 3,000
     - 0
     -
   * - ``rst_n``, ``presetn`` (in)
     - none
     - 1,000 from the pin, no hold check
     -
     -
   * - ``scan_en``, ``test_mode`` (in)
     - none
     - held constant in each mode
     -
     -

In ``func`` the scan ports are bounded to 1,000 ps from or to the pin, since
nothing drives or samples them.

Mean clock arrival
------------------

The delays count from the clock edge as it reaches the block's registers on
average, not from the clock pin. ``constraints/scd_common.sdc`` references
each delay to the clock pin of the register whose arrival lies nearest the
mean arrival of all registers of that clock, with the sign-off command's
``at_mean_arrival``. The mean is measured again in every timing session on
the layout at hand, so the block's own insertion delay is charged to neither
side.

.. list-table:: Mean register clock arrival after the edge at the pin, run signoff-12 (ps)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 343.7
     - 273.9
     - 238.8
   * - ``pclk``
     - 77.3
     - 60.3
     - 51.4

At the top level, add the mean arrival to the time at which your clock edge
reaches the block's clock pin. At SS an ingress input can therefore reach its
pin up to 343.7 + 650 = 993.7 ps after the launching ``clk`` edge reaches
the ``clk`` pin. The minimum of 0 means that an input must hold its value
until the edge reaches the block's registers on average, and that an output
holds its value until then. The registers at the ports lie close to the mean,
within 25.7 ps of it on ``clk`` (limit 50 ps) and 1.4 ps on ``pclk`` at SS
(run signoff-12). The tree builder does not hold that limit by itself, so
the ECO stage moves a port register that is clocked more than 40 ps after
the mean onto a branch of its own (57 ``egress.egr_data`` registers in
signoff-12, which read up to 58.2 ps after the mean at FF before).


Power
=====

The block has two supply pins, ``VDD`` and ``VSS``, drawn as the M9 straps of
its power grid: 2 um wide, VDD and VSS alternating at a 6.48 um pitch over the
whole block. M8 carries the same straps horizontally, and your router must
not use M8 or M9 over the block.

The block's IR-drop figure assumes that your bump array feeds these straps
directly: bumps on a 25 x 50 um grid over the whole block, VDD and VSS
alternating along each row and from row to row, so that each rail has a bump
every 50 um in both directions, each a 16 um square pad that joins every M9
strap of its net beneath it (``signoff/scd.power.toml``). With a sparser bump
map, or a feed through the chip's own metal, the drop inside the block rises,
and you must analyse it with your feed. The limit is 2% of the supply on each
rail (12.6 mV at the 0.63 V of the slow corner), and the block takes all of
it, so the drop from your bumps to the pads must be counted at your level on
top. The figure uses the cell power of the sustained workload and, for the
memories, the power of their Liberty models (5.4 mW of clock-pin energy for
each syndrome memory, 2.7 mW for each data memory) plus the specification's
assumption of 1.5 mW for each syndrome memory and 4 mW for each data memory.
In run signoff-12 the block drew 182.1 mW at SS, 127.5 mW of it in the
memories, and the drop was 1.47% on VDD (9.23 mV, at syndrome memory
``banks[2]``) and 1.32% on VSS (8.33 mV, at ``banks[10]``). The current is not uniform: in signoff-6
the twelve syndrome memories along the south edge drew about 131 mA of the
287 mA a rail.

The drop under two sparser feeds is an analysis apart from sign-off (``make
ir-feeds``): the sign-off command's ir check alone, on a configuration of its
own (``signoff/scd_feeds.toml``) with the feed points that
``scripts/power_sources.tcl`` writes for each case. With no bump over the
block, your grid reaches the M9 straps only where they meet the block's edge,
so that case feeds each strap at its two ends on the north and south edges.

.. list-table:: Static IR drop at SS by feed, on signoff-9's routed database before the ECO
   :header-rows: 1

   * - feed
     - VDD
     - VSS
   * - sign-off feed: a bump of each rail every 50 um
     - 1.46% (9.22 mV at ``banks[2]``)
     - 1.32% (8.30 mV at ``banks[10]``)
   * - a bump of each rail every 100 um
     - 4.74% (29.90 mV at ``banks[4]``), over the 2% limit
     - 4.23% (26.60 mV at ``banks[7]``), over the 2% limit
   * - no bump: each M9 strap fed at its two ends on the block edge
     - 1.66% (10.40 mV at ``delaybuf_13_clk``)
     - 1.63% (10.30 mV at ``clkbuf_6_30__f_clk_regs``)

With a bump of each rail every 100 um the block alone exceeds the limit
(4.74% on VDD, at the syndrome memories), so your bump map must be at least
as dense as the sign-off feed over the syndrome memories. Fed only at the
ends of its M9 straps, the block stays under the limit (1.66%), but that
case holds every strap end at the supply, and the drop in your grid up to
those ends adds to it. These figures come from run signoff-9's routed
database before the ECO, on the RTL before 6a15686, and were not measured
again on signoff-12; the sign-off feed gives signoff-8's final figures
there, which signoff-12's equal within 0.01 points.

Scan
====

Every flop except the synchronizers is a scan flop (``SDFH``), stitched by
location after global placement into 8 chains, from ``scan_in[k]`` to
``scan_out[k]``. Each chain covers one vertical strip of the core.

.. list-table:: Chains in run signoff-12
   :header-rows: 1

   * - Chains
     - Scan flops each
     - Lockup latches
     - ``scan_out`` against ``scan_in``
   * - 0
     - 2,255
     - 0
     - inverted
   * - 1 and 2
     - 2,256
     - 1
     - true
   * - 3 to 7
     - 2,256
     - 0
     - true

That is 18,047 scan flops (run signoff-12). The 18 synchronizer and
reset-synchronizer flops stay out of the chains. A bit shifted in at
``scan_in[k]`` leaves at ``scan_out[k]`` after as many rising edges as the
chain has flops. The chains run through the flops' inverted outputs, so the
bit leaves inverted on a chain of odd length.

Chains 1 and 2 begin with APB flops and pass to core flops. At that step a
``DLLx1`` lockup latch, clocked by ``pclk`` and transparent while it is low,
holds the bit for half a cycle.

To shift, you hold ``scan_en`` and ``test_mode`` at 1 and drive ``clk`` and
``pclk`` with one tester clock at 100 MHz. With ``test_mode`` at 1 every clock
gate is enabled, and each reset synchronizer passes its reset pin straight
through, so you control the resets from the pins. In ``func`` you hold both
at 0. The scan shift
simulation (``make scan-shift``, ``scripts/scan_shift_sim.py``) shifts a random
pattern of the chain length plus 32 bits through every chain of the routed
netlist, and it passed in run signoff-12. It checks the function of the chains,
not their timing.


Views
=====

``make views`` writes the hand-off views of the frozen layout into
``build/scd/views``, and ``make signoff`` those of the line-idle ECO into
``build/eco/scd/views``, each from its final database.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - ``scd.gds``
     - the layout. The memories are empty cells, because the kit ships no
       layout for them, so you merge their layouts
   * - ``scd.lef``
     - ``CLASS BLOCK``, 395.28 x 198.72 um, every signal pin with its layer
       and shape on its edge, ``VDD`` and ``VSS`` as the M9 straps, and
       obstructions over the whole outline on M1 to M8 with a cut-out of one
       spacing around each pin, so that you route to the pins only
   * - ``scd_MODE_CORNER_max.lib``, ``scd_MODE_CORNER_min.lib``
     - late and early timing models of modes ``func`` and ``shift`` at ``ss``,
       ``tt`` and ``ff``, written from the final netlist and parasitics with
       the port budgets but no driving cell or load. Read each pair with
       ``read_liberty -max`` and ``-min``: the clock-to-output arcs of a
       single model come from the late analysis and would read output hold
       22 ps too good
   * - ``scd.v``
     - the final Verilog netlist, with the scan chains
   * - ``scd.spef``
     - the parasitics of the flow's extraction with the kit's rules, one
       extraction for every corner
   * - ``scd_func.sdc``, ``scd_shift.sdc``
     - the block's constraints by mode, standing alone. The port delays
       count from a named register clock pin, whose latency is the mean
       register arrival at each corner, and the header gives those arrivals
   * - ``scd_pins.csv``
     - the pin order below, as a table

The views stage reads every view back and fails if one does not load: the
LEF's pins must equal the database's, each model must agree with flat timing
within 5 ps on one ingress, one egress and one APB path (runs views-1,
views-2, signoff-4, signoff-6, signoff-7, signoff-8 and signoff-12; on
signoff-12's final database they agree to 0.01 ps),
and
each SDC must read with no unmatched object.

Paths through the memories rest on their typical-only models, so their delays
in every view are estimates.


Pin order
=========

.. include:: pin_order.rst


Pending items
=============

These items stand open after run signoff-12. Every check of the sign-off
command passes there, and so do the project's own checks; nothing is
pending.

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-12
   * - margins
     - setup +7.4 ps at SS, hold +1.2 ps at FF (on the ``egr_ready`` input),
       worst slew 292.9 ps of 320 ps, clock-pin slew 51.6 ps of 60 ps at
       TT, port skew 25.7 ps of 50 ps on ``clk``; the block has not been
       timed flat inside a chip, so hold inside it at your level is not
       measured
   * - run history
     - the stages up to detailed routing and fill are signoff-11's (same
       content stamps, from an empty folder); the ECO stages ran twice, the
       first attempt being stopped after its threshold-voltage ECO on a hold
       miss of 58.9 ps, and the clock-tree stage margin (100 ps) was set
       from signoff-11
   * - bump map
     - the IR-drop figure rests on the bump map described under Power
