==============================================
place-2: placement of the restructured RTL
==============================================

The RTL of commit 3ae0066 restructures the paths that failed in place-1r
(dispatcher lane chain, flip queue select, bank write mask, ingress buffer and
write queue, egress gearbox, data-port write data). Synthesis gives the same
size as before, 136,660 instances and 18,020 flops, and placement then meets
the clock at the slow corner.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - WNS (ps)
     - TNS (ns)
     - slew misses
     - area (um2)
   * - place-1r
     - 2b8126b
     - -201.5
     - -266.4
     - not counted
     - 39,151 (54%)
   * - place-2
     - 3ae0066
     - +1.9
     - 0
     - 18,097
     - 38,910 (54%)
   * - place-3
     - 3ae0066
     - +2.0
     - 0
     - 46
     - 39,008 (54%)

place-2 left ``scan_en`` driving all 18,002 scan enables straight from its pin,
with a slew of 160 ns, and one tie cell driving 78 loads across the die::

    ingress.ing_credit$_SDFF_PP0_/SE      320.00 160111.56 -159791.56 (VIOLATED)
    core_reset_sync.first$_DFF_PN0_/SETN  320.00   1952.42  -1632.42 (VIOLATED)

Repair leaves nets that case analysis holds constant, and the functional SDC
holds ``scan_en`` and ``test_mode`` at 0. The flow now reads the SDC and then
frees both inputs (``flow/constraints.tcl``), so that repair buffers them and
hold repair sees the shift paths. Sign-off still holds them by case analysis
in each mode. Each static input also gets a buffer at its pin, and
``repair_tie_fanout`` gives every tie load a cell of its own before global
placement. place-3 has 46 slew misses left, the worst 93 ps over the 320 ps
limit on long nets that global-route repair takes up again.

A later placement (place-4) adds a blockage over the clock gap of the
syndrome row (see grt-1).
