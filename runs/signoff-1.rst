=========================================
signoff-1: first full sign-off run, route-7
=========================================

``make -j4 signoff SIGNOFF_FLAGS=--record`` ran on commit 0830483 on the
route-7 database after the ECO stage. The build folder had started empty on
this machine; the stages up to detailed routing had been built by ``make
grt`` and ``make route`` from commits whose inputs to those stages are the
same, so ``make signoff`` reused them by their stamps and built the ECO,
final database, GDS and views itself. The sign-off command ran every check
in the modes ``func`` and ``shift`` at SS, TT and FF, with its own
extraction; the project's scripts ran beside it.

ECO stage
=========

On the flow's extraction of route-7, setup missed by 39.2 ps at SS (TNS
-984 ps over 49 endpoints, all from syndrome-memory read data into
``sched.dispatch.entry_nonzero``) and hold by 11.3 ps at FF. The ECO resized
61 cells (59 threshold-voltage swaps), inserted 73 hold buffers, and took
the wires off the 1,433 nets whose pins changed or moved. The router's
incremental iterations then took 36 minutes, two of them over the whole die
(17 and 16 minutes), and ended with no violation after iteration 3. A
threshold-voltage swap keeps every pin shape, so the nets of swapped cells
need not lose their wires; the ECO does not yet tell them apart.

Results
=======

.. list-table::
   :header-rows: 1

   * - check or script
     - result
   * - lock, design, bench, coverage, mutants, gatesim
     - pass
   * - size, equiv, rtl, structure, crossings
     - pass
   * - placement, macros, grid, drc, lvs
     - pass; antenna N/A (the kit has no antenna rules)
   * - parasitics, corners, sdc, constrained, exceptions
     - pass
   * - slack
     - setup met in both modes at every corner (func: +4.9 ps SS, +136.1 TT,
       +180.8 FF; shift: +60.4 ps SS); hold met in func (+22.9 ps SS, +0.3 ps
       FF); hold missed in shift at 44 of 39,444 endpoints, worst -250.2 ps
       SS, -211.4 TT, -196.0 FF
   * - electrical
     - fail: 890 pins over the 320 ps slew limit at SS (worst 436.5 ps), 35 at
       TT, 72 at FF; 2 to 3 outputs over 23.04 fF; 18 ports meet logic with
       no buffer between (``egr_ready``, ``paddr[3]`` and 16 more)
   * - clocks
     - fail: clock-pin slew 110.5 ps at TT against 60 ps, at 26 of 18,059
       clock pins (worst ``data[5].port.ram_we``); port skew passes, 26.9 ps
       at SS against 50 ps
   * - power
     - 180.9 mW at SS on the bench's workload (127.6 mW in the macros'
       models, 19.3 mW clock, 4.5 mW leakage)
   * - ir
     - fail: static drop 15.3% on VDD, 13.5% on VSS, against 2%, worst at
       syndrome memory ``banks[4]`` by the die's lower edge
   * - routing
     - pass, 6 of 6 items (54 minutes of the run's 57)
   * - goals
     - pass, 2 of 2
   * - record, levels, frozen, rebuilt, faults
     - N/A: this run wrote the 19 figures of runs/signoff.csv; no hardened
       block, frozen set, rebuilt view or planted fault is listed
   * - ``make check-layout``
     - pass: utilization 52.99% at the frozen outline, SLVT 10.6% of logic
       cells, 371 pins on their sides, 8 chains of 2,254 or 2,255 flops
   * - ``make scan-shift``
     - pass: 8 chains, 18,039 flops, 2 lockup latches, on the routed netlist
   * - ``make xprop``
     - pass
   * - ``make correlate``
     - fail (runs/rc-calibration.rst): 47 of 1,000 paths more than 20 ps
       optimistic at global route, and 272 instances added after global
       route; the stage-margin script did not run under make, since the
       recipe stops at its first failing command, and was run by hand after

The worst setup path at SS in func starts at syndrome memory ``banks[1]``,
clocked at 390.2 ps through its own buffer ``clkbuf_memory_3``, and ends at
``sched.dispatch.entry_nonzero[9]`` (+4.9 ps). The memory's read takes
240 ps and the logic after it about 660 ps.

Causes as far as read
=====================

- Slew: the ECO repairs setup and hold only. repair_design ran last at
  global route, so nets whose extracted load exceeds the estimate keep
  their drivers. The worst pins at TT and FF are the scan-enable pins of
  ``banks[9].synbank.forward_data``; their driver has not been looked up.
- Shift hold: the five reported paths run from pclk-domain registers
  (``apb.cfg_req``, ``apb.cfg_wdata``) into ``cfg_sync`` registers of the
  clk domain, whose tree is about 300 ps longer than the pclk tree. The
  func SDC bounds these crossings with set_max_delay and no hold check;
  the shift SDC times them as synchronous paths. The other 39 endpoints
  have not been listed.
- Clock-pin slew: the worst of the 26 pins is ``data[5].port.ram_we``, a
  register of a data-memory port; the net that feeds them has not been
  looked up.
- IR drop: the worst point is a syndrome memory at the lower edge, 96 mV
  below VDD; the memories' supply pins and their vias to the grid have not
  been examined.

The verdict was SIGNOFF FAIL: 24 checks passed, 4 failed (ir, slack,
clocks, electrical), and frozen, antenna, rebuilt, levels, faults and
record were not applicable. Each of the four failures now has its row in
``signoff/pending``; no run has been made with those rows.
