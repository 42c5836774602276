=====================================================
signoff-3: full run from an empty build folder
=====================================================

The flow ran from an empty build folder (``build`` linked to a new folder
under ``/var/cache``) in the checkout of ``main``, starting at commit
ad87418 with synthesis, and took each later stage at the commit named in the
table; every stage reran by the content of its inputs. The run carries the
fixes of signoff-2 (runs/signoff-2.rst) and these changes, each justified by
signoff-2's or signoff-1's data:

- the fitted capacitance factors of run rc-calibration-2 in the technology
  set-up (M2 0.93, M3 0.94, M6 and M7 1.18);
- the memories' clock taps one tree level higher, so that the syndrome
  memories, whose read paths bind setup, are clocked a stage before the
  registers around them;
- register-branch buffers for groups of register clock pins within 30 um,
  counting LEF clock pins only;
- slew and load repair at global route with the ECO's 10% margins;
- the detailed router in sessions without Liberty or parasitics, and the
  ECO's detailed routing in a stage of its own that frees the nets of a cell
  named by DRT-1231 and starts again.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - commit
     - result
     - time
   * - synthesis, floorplan, placement
     - ad87418
     - 137,404 cells after synthesis; placement WNS +1.0 ps at SS,
       39,133 um2 (51%); ``make check-floorplan`` and ``make early`` pass
     - 10 min
   * - clock tree
     - 5f9bb8b
     - 18 memory taps one level above the leaves' drivers: memories clocked
       at 322.7 to 345.8 ps at SS against 354.8 ps in signoff-2; 8
       register-branch buffers on 6 tree nets (51.5 to 76.2 ps estimated at
       SS); setup +10.1 ps SS, hold +10.0 ps FF; 5,115 hold buffers;
       39,953 um2
     - 6 min
   * - global route
     - 5f9bb8b
     - no overflow; before repair setup -140.1 ps at SS with the calibrated
       layer figures; 1,227 buffers and 149 resizes from the slew and load
       repair with 10% margins (608 slew and 41 load misses); setup
       +10.3 ps SS, hold +9.2 ps FF after repair (1,394 hold endpoints);
       23 pins over the slew limit at the end of the stage, behind the hold
       buffers; 40,258 um2 (53%)
     - 64 min, 40 of them in single-threaded hold repair
   * - detailed route
     - 02977a7
     - 38,502, 8,401, 6,741, 196, 7 and 0 violations after iterations 0
       to 5 at 12 threads; peak 47.9 GB resident (the router's own
       figure) with up to 6 GB in swap
     - 92 min
   * - antenna check, fill, extraction
     - 02977a7
     - no antenna rule in the kit's LEF, so nothing to repair; extracted at
       SS before the ECO: setup -28.1 ps (signoff-2: -61.9 ps), TNS
       -525.1 ps, hold -2.0 ps at FF
     - 10 min
   * - ECO repair
     - 02977a7
     - no register clock pin over 55 ps at SS, so no clock buffer; 333
       buffers and 20 resizes repaired 262 slew and 3 load misses (with
       10% margins); 27 resizes brought setup from -28.1 to +5.0 ps at SS
       (46 endpoints), 25 hold buffers hold from -28.6 to +5.0 ps (90
       endpoints); 453 cells legalized with every other cell locked; 826
       nets changed, 375 more nets of scan flops on changed enable nets and
       8 of the listed cells: 1,209 nets to route
     - 8 min
   * - ECO routing, attempts 1 to 3
     - 513d19e
     - 1,299 signal nets without wires; each attempt stopped with DRT-1231
       on the SE pin of a scan flop, 10 to 20 minutes into the router's
       first iteration: ``sched.flipq.update_credit[14]``, then
       ``banks[11].synbank.ram_wmask[27]`` and
       ``egress.egr_tile_ptr[1]`` together, then
       ``egress.egr_tile_ptr[1]`` again (the second attempt freed only the
       last pin named); the stage freed the named cell's nets and started
       again, and was stopped after the third
     - 45 min
   * - ECO, second run
     - b91bc81
     - the same repair as the first run (deterministic: 333 buffers, 47
       resizes, 25 hold buffers, 1,209 nets); the routing stage took the
       wires off all 493 scan-enable nets, 1,792 signal nets without wires;
       no DRT-1231; 12,191, 722, 322, 5, 5, 5 and 0 violations after
       iterations 0 to 6, peak 47.7 GB resident with up to 6 GB in swap
     - 13 min repair, 47 min routing

ECO routing and DRT-1231
========================

The three flops named by DRT-1231 are ``SDFHx1`` scan flops whose nets all
kept their wires and whose neighbours in the row are cells of the original
placement: the ECO had changed neither them nor anything beside them (own
OpenROAD query on ``5_3_eco_repair.odb``). The router's pin access found an
access point for every pin (``#stdCellPinNoAp = 0``), so the pins lack one
only where a worker starts from a kept wire that ends on the pin. Freeing
the named cell's nets cleared each pin, but every attempt met a new one, at
10 to 20 minutes an attempt. The stage now takes the wires off every
scan-enable net before it routes (the SE pins of ``SDFHx1`` have few access
points, and all five pins named in signoff-2 and signoff-3 were SE pins),
and still frees the cells of any further DRT-1231 pin, at most four times.

Router memory
=============

Detailed routing read 4.5 GB before its first iteration and 22 GB at 10% of
it, 37.6 GB at 20% and a peak of 47.9 GB; without Liberty and parasitics in
the session, the peak is the same as signoff-2's (47.8 GB), so the timing
data was not the cause. A trial with glibc's ``MALLOC_ARENA_MAX=4`` (own
run on ``5_1_grt.odb`` at 12 threads, stopped after 14 minutes) took 10.3
minutes for pin access against 4.1 minutes without it and had not reached
the first iteration, so the allocator setting was not adopted. The router
still needs swap on this 47 GB machine at 12 threads; earlier runs found the
same peak at 8 and 14 threads (route-1, route-3).

Sign-off command on the routed database before the ECO
=======================================================

While the ECO ran, the sign-off command judged the routed, filled database
before it, with its own extraction::

  signoff run signoff/scd.toml --only power,ir,clocks,slack,electrical \
      -D layout=5_2_route --out build/signoff/pre-eco

It ran at commit 29d19a5, with ``signoff/pending`` still holding signoff-1's
rows; the rows of ir and clocks were taken out afterwards, because nothing
failed under them.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - power
     - pass: 181.6 mW at SS on the bench's workload (127.6 mW in the
       memories' Liberty power and the specification's assumption, 19.7 mW
       clock, 4.6 mW leakage)
   * - ir
     - pass: 1.46% on VDD (9.21 mV at syndrome memory ``banks[2]``) and
       1.32% on VSS (8.3 mV at ``banks[10]``), limit 2%, with the 684 VDD
       and 756 VSS feed points of the bump map; signoff-1 read 15.3% and
       13.5%
   * - clocks
     - pass: clock-pin slew 41.9 ps at TT at the worst of 18,059 pins
       (signoff-1: 110.5 ps, 26 pins over 60 ps); port skew of ``clk``
       28.9 ps at SS (limit 50 ps), of ``pclk`` 2.9 ps
   * - slack
     - setup in ``func`` -28.1 ps at SS, 43 of 39,447 endpoints, TNS
       -525.1 ps, worst from ``banks[1].synbank.forward_select[27]`` to
       ``sched.dispatch.entry_nonzero[33]``; +125.1 ps TT, +177.8 ps FF;
       setup in ``shift`` +35.4 ps at SS; hold -2.0 ps at FF in both modes at
       the same 7 functional endpoints (``slices[0].slice.lane1``), +25.9 ps
       SS; no hold miss on the configuration crossings or chain heads in
       ``shift`` (signoff-1: 44 endpoints, -250.2 ps)
   * - electrical
     - every port buffered (signoff-1: 18 ports without); 229 pins over the
       320 ps slew limit at SS (worst 453.0 ps at ``_229947_/A2``), 5 at TT
       and 6 at FF (inputs of scan-enable leaf buffers, worst 351.7 ps at
       FF); one output at 23.13 fF against 23.04 fF at FF

The sign-off command's setup figure before the ECO (-28.075 ns x 1000)
equals the flow's extraction of the same database (-28.1 ps), so the ECO's
repair to +5.0 ps starts from the sign-off figure. The ECO stage repaired
262 slew and 3 load misses with 10% margins and both timing classes; its
result on the final database is below.

Correlations
============

Both scripts ran by hand on signoff-3's routed, extracted database before
the ECO (``5_2_route.odb`` and the flow's ``route.spef``), with the
commands of ``make correlate`` and the stage margins of the time (251, 82
and 58 ps); ``correlate_stages.tcl`` took that database as its reference
through ``PD_FINAL_ODB`` and ``PD_FINAL_SPEF``, since the final database
was not yet built. Both failed::

  correlate_rc: 1000 paths compared, mean difference 1.78% (signed +0.23%), 117 more than 20 ps optimistic
  rc correlation: FAIL mean 1.78% worst optimistic 57.5 ps
  correlate_stages: place 1000 endpoints, margin mean   +47.3 ps, worst  +271.0 ps, 14 over +15 ps with the stage margin of 251 ps, 0 not compared
  correlate_stages: cts   1000 endpoints, margin mean   +13.9 ps, worst   +99.4 ps, 6 over +15 ps with the stage margin of 82 ps, 0 not compared
  correlate_stages: grt   1000 endpoints, margin mean    -1.2 ps, worst   +48.9 ps, 0 over +15 ps with the stage margin of 58 ps, 0 not compared

With the calibrated capacitances the mean difference fell from 2.22% to
1.78% and the worst optimism from 96.4 to 57.5 ps, but the number of paths
over 20 ps rose from 100 to 117, because the 1,000 worst paths of this run
are others. Of the 117, 23 start at syndrome-memory read data (90 in
signoff-1), 20 at ``sched.xbar.ing_slot_h``, 18 at
``banks[].synbank.forward_select``, 17 at ``sched.xbar.eng_held`` and the
rest at a dozen other registers; 41 end at ``sched.dispatch.entry_nonzero``
and 25 at ``banks[].synbank.read_addr_q``. They are 29.4 ps optimistic on
average, while the other 883 paths are 0.8% pessimistic. Routed wire length
agrees with the global routes within 5% on every layer (M3 0.95, M4 0.96).
No further layer factor removes this without making the other paths more
pessimistic; the optimism now lies in long nets between the memory band, the
crossbar and the dispatch, and is open.

The stage margins of signoff-1 held at global route and fell short by
5.0 ps at placement and 2.4 ps at the clock tree. The table in
``flow/pd.mk`` and the specification is now the envelope of both runs
(256, 85, 58 ps).

Final database
==============

``make gds`` then built the final database, its extraction and the GDS
(``finish`` 3 minutes, GDS 2 minutes). On the flow's extraction of the final
database, at commit b91bc81:

- setup -5.3 ps at SS (TNS -23.9 ps), worst from the read data of
  ``banks[5]`` to ``sched.dispatch.entry_nonzero[33]``; +23.7 ps hold at SS,
  +2.9 ps hold at FF;
- 15 pins over the 320 ps slew limit, 10 of them inputs of scan-enable leaf
  buffers (worst ``scan_enable_leaf_197212/A`` at 359.7 ps), one a wire
  repeater of the ECO (``wire13036/A``, 362.3 ps) and four data-port read
  pins up to 326.3 ps;
- 40,312 um2 (53%).

The ECO repaired on the extracted wires of the routed database, but the
nets it changed and the 493 scan-enable nets were estimated from their
placement until routed, so a second ECO round on the final database is due.
The inputs of the scan-enable leaves were already over the limit at TT and
FF before the ECO (sign-off command, above), and the ECO's slew repair did
not change them; why it left them was not found in this run.

Own checks on the final database: ``make check-layout`` passes (utilization
52.99% at the outline, 53.04% placed; SLVT 16,017 of 151,840 logic cells,
10.5%; 371 pins on their sides; 8 chains of 2,254 or 2,255 flops, 2 lockup
latches); ``scripts/scan_shift_sim.py`` passes on the final netlist (8
chains, 18,039 flops, build 150 s).

Sign-off command on the final database
======================================

::

  signoff run signoff/scd.toml --only power,ir,clocks,slack,electrical \
      --out build/signoff/final-partial

ran on the final database of this run with the checkout at commit b91bc81
(the flow of the final database), with ``signoff/pending`` as it stood
before the figures of this
section (rows of slack and electrical with the figures before the ECO).
It ended SIGNOFF PARTIAL (3 passed; open: slack, electrical), as an
``--only`` run does. No full run was made.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - power
     - pass, 4 of 4: 181.7 mW at SS, 127.6 mW in the memories
   * - clocks
     - pass, 16 of 16: clock-pin slew 42.3 ps at TT, port skew of ``clk``
       28.3 ps at SS; mean ``clk`` arrival 332.8 ps at SS
   * - ir
     - pass, 2 of 2: 1.46% on VDD (9.21 mV at ``banks[2]``), 1.32% on VSS
   * - slack
     - 41 of 42 items pass: hold is met in both modes at every corner, and
       setup in ``shift``; setup in ``func`` at SS misses by 5.3 ps at 9 of
       39,447 endpoints (TNS -23.9 ps), worst from
       ``banks[5].synbank.memory.memory/rdata_out[22]`` to
       ``sched.dispatch.entry_nonzero[33]``
   * - electrical
     - 7 of 13 items pass: capacitance at every corner in both modes, and
       every port buffered; slew over 320 ps at 11 pins at SS (worst
       ``wire13036/A`` 362.3 ps), 5 at TT and 9 at FF (worst
       ``scan_enable_leaf_197212/A`` 359.7 ps at FF)

``make correlate``'s scripts ran on the final database by hand, with the
envelope margins: the stage margins pass (placement worst +270.3 ps, clock
tree +90.2 ps, global route +32.3 ps, none over 15 ps with 256, 85 and
58 ps), partly by construction, since the envelope took this run's figures
before the ECO; the RC comparison is that of the routed database before the
ECO and fails as above.
