=====================================================================
signoff-13: the line-idle ECO on the frozen layout of signoff-12
=====================================================================

**SIGNOFF PASS** (``signoff/scd_eco.toml``): 29 checks passed, none failed
(not applicable: antenna, rebuilt, levels, faults, record). In the same
``make signoff`` both correlations pass: the RC correlation (mean 2.45%, 0
of 1,000 paths more than 20 ps optimistic, worst 15.2 ps) and the stage
margins (worst +229.3, +114.1 and +30.2 ps against 256, 100 and 58 ps).
Setup is +7.3 ps at SS and hold +0.4 ps at FF. The ``frozen`` check passes:
9 cells added, none moved, removed or resized, 191 nets routed again.

The fault: the ingress counted every cycle without a beat at the pins
towards a stopped line, also those in which its own full buffer held the
sender's credits. After a stall of 256 cycles or more, a waiting flush
abandoned the block as soon as the buffer drained if the sender answered
its credits five or more cycles late. The count now runs only while the
input buffer is empty (commit 631e043, ``eco/line_idle.patch``). The frozen
RTL builds signoff-12's final database, and ``eco/line_idle.tcl`` puts an
``INVx2`` on QN of ``ingress.buffer_empty`` and an ``AND2x2`` before D of
each ``ingress.idle_count`` register. The flow's ECO routing,
threshold-voltage and finishing stages then run in ``build/eco``.

How it ran
==========

1. 28 December 22:12 UTC, ``make eco-gds`` at the working state of
   631e043 on signoff-12's build folder. Commit bf66005 had changed
   comments of ``flow/eco.tcl``, so the frozen ECO stages ran again first
   from signoff-11's routed database. They wrote a ``final.odb``
   byte-identical to signoff-12's (same SHA-256), and the same netlist and
   DEF. The ECO then ran from that database.
2. 00:45 UTC, ``make -j4 signoff SIGNOFF_FLAGS=--record`` on that ECO
   database. It was stopped at 01:00 UTC on two faults of the change. The
   inverter and its output net had one name (``eco_line_idle_empty``),
   which Verilog does not allow, so the scan shift simulation could not
   build the final netlist::

       %Error: build/eco/scd/final.v:602238:8: Found definition of 'eco_line_idle_empty' as a CELL but expected a variable

   The patched bench also had 14 runs, and the sign-off command allows 12
   (``fail bench/runs: 14 runs (at most 12)``). The inverter was renamed,
   and the script now fails on a name that is taken as a cell or a net.
   The new test became the last part of the ``framing`` run.
3. 01:01 UTC, ``make eco-gds`` again (the ECO stages only), then at 01:59
   UTC ``make -j4 signoff SIGNOFF_FLAGS=--record`` at 631e043. The make
   ended without an error at about 02:40 UTC.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - peak resident
     - time
     - result
   * - frozen stages again (bf66005)
     - 37.57 GiB (ECO routing)
     - 35.8 min routing
     - final database identical to signoff-12's
   * - synthesis of the patched RTL
     - 2.76 GiB
     - 4.8 min
     - 137,194 cells
   * - netlist patch (``line_idle``)
     - 3.26 GiB
     - 1.5 min
     - 9 cells, placed within 0.5 um of their registers; 9 nets lose
       their wires
   * - ECO routing
     - 37.65 GiB
     - 37.5 min
     - 518 nets without wires (500 of them scan-enable nets, as the stage
       always frees them); 3,420 violations at iteration 0, 0 after
       iteration 4
   * - threshold-voltage ECO
     - 6.47 GiB
     - 3.6 min (with 4.7 min extraction)
     - setup +7.3 ps at SS, no endpoint under 3 ps of hold at FF, 0 swaps
   * - final, GDS
     - 4.54 GiB
     - 4.7 min
     - \-

Times and memory are GNU time's (``build/eco/pd/mem``).

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-12
     - signoff-13
   * - setup at SS (func)
     - +7.4 ps
     - +7.3 ps
   * - hold at FF
     - +1.2 ps, ``egr_ready`` to ``egress.word_toggle``
     - +0.4 ps, the same path
   * - clock-pin slew at TT, port skew on ``clk`` in func
     - 51.6 ps, 25.7 ps
     - 51.5 ps, 25.7 ps (32.0 ps in shift at a scan port register, limit 500 ps)
   * - power at SS, IR drop on VDD
     - 182.1 mW, 1.47%
     - 182.1 mW, 1.47%
   * - placed cells, SLVT
     - 152,742, 10.9%
     - 152,751, 10.9%
   * - bench runs, coverage, mutants
     - 12, 99.4% and 99.3%, 28 of 30 and 18 of 20
     - 12 (``framing`` with ``flush_stall``), 99.4% and 99.3%, 28 of 30
       and 18 of 20
   * - RC correlation, stage margins
     - pass, pass
     - pass (the same routed database), pass

The ``framing`` run of the patched bench fails on the frozen RTL
(``BENCH FAIL: word ... leaves with no block released by the model`` after
the stall) and passes on the patched RTL, where the stall of 1,124 cycles
ends with every block out. ``equiv`` (final netlist against the patched
RTL's synthesis), ``rtl`` and ``gatesim`` (24 of 24) pass.

What stays thin or unchecked
============================

* Hold at FF fell from +1.2 to +0.4 ps on the same path (``egr_ready`` to
  ``egress.word_toggle``). The ECO routing frees every scan-enable net, so
  wires near them move; why this path lost 0.8 ps was not traced.
* The stall in ``flush_stall`` falls at the same block and beat for every
  seed tried, and the test runs with 3 slices only.
* The bench's count of a stopped line starts a few cycles after the RTL's,
  since it follows the sender's credits; tests stay clear of that edge.
* ``make ir-feeds`` and ``make margin-classes`` were not run on this layout.
