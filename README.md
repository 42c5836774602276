# Polmont-SCD

Polmont-SCD is one hard-decision staircase FEC decoder slice of an 800G coherent
DSP. It takes 128 bits of coded line a cycle from the inner soft decoder,
corrects them over a sliding window of five 256 x 256-bit blocks with extended
BCH codes over GF(2^9) (t = 3 strong rows, t = 2 weak rows), and hands 128-bit
payload words to the client framer. It is one flat block, `scd`, in ASAP7 at
1.0 GHz, with six `fakeram7_256x256` data macros and twelve
`fakeregfile_64x64` syndrome macros.

![placement of runs signoff-4 to signoff-6: data memories along the north edge, syndrome memories along the south edge, ingress pins on the west, egress on the east, APB and scan on the south](runs/placed.png)

The outline is frozen: core 390.960 x 194.400 um, die 395.280 x 198.720 um
(78,550 um2). Commit 6a15686 changed the RTL after the freeze for two
faults: a flush after a burst that stopped inside a block never ended (a
waiting flush now abandons the block in progress once its line has been
idle for 256 cycles), and weak rows counted their S5 as an error in the
dispatch's error flag, which held a 2-slice mixed line at a block time of
719.5 cycles (now 640.0). The same commit put the kit's RC back into the
technology set-up and this block's RC factors into `flow/rc_calibration.tcl`.
The current RTL has been laid out once, as run signoff-11
(runs/signoff-11.rst), from an empty folder on commit 88a82c8 with the
sign-off command on 1b23dc4: **SIGNOFF FAIL** on slack (setup -14.4 ps at
SS on two `sched.flipq.head_position` endpoints) and clocks (port skew
58.2 ps of 50 ps, two clock pins at 91.6 ps of 60 ps); the RC correlation
passes (mean 2.45%, worst 15.2 ps optimistic), the stage margins fail at the
clock tree (6 endpoints); every other sign-off check passes. So the current
RTL is **not signed off**. The figures below from signoff-8 and earlier are
of the RTL before 6a15686.

Run signoff-8 (runs/signoff-8.rst) gave
**SIGNOFF PASS** (28 checks passed, none failed) on the flow of commit
31de38e (the later commits up to 165b409 change documents and a comment), with
both correlations passing in the same `make signoff`: timing met in both
modes at every corner (setup +12.2 ps at SS, hold +3.1 ps at FF), no open
net, DRC and LVS clean, every pin within its slew and load limits, IR drop
1.46% and 1.32%, clock-pin slew 44.0 ps and port skew 31.1 ps; the RC
correlation with a mean of 1.48% and no path more than 20 ps optimistic
(worst 6.1 ps), and the stage margins with the worst endpoints at +238.7,
+79.4 and +7.2 ps against 256, 85 and 58 ps. Its figures are recorded by
`signoff run --record` (`runs/signoff.csv`). Its stages up to the clock tree
are those of signoff-7 (the same content stamps, kept by make); every stage
from global route on ran once from committed files, in one make stopped in
the ECO's routing and resumed on the same build folder. The run before it,
signoff-7, also gave SIGNOFF PASS but failed the RC correlation by one path
(24.6 ps); signoff-8 adds stronger drivers on long wires at global route.
Release 1.1 (git tag `v1.1`, commit 233d160) is signoff-8's release run,
`signoff run --release` on its final database: **SIGNOFF PASS**, 29 checks
with the record compared. Release 1.0 (git tag `v1.0`) was run signoff-4, a
clean-checkout run of bd445a5 that gave SIGNOFF FAIL on 9 open nets and one
slew pin, both fixed since af3f816 (runs/signoff-5.rst). signoff-1 (commit
0830483) failed ir, slack, clocks and electrical; signoff-3 rebuilt the flow
with their fixes (runs/signoff-3.rst). Run signoff-9 (runs/signoff-9.rst),
`make signoff` from an empty folder with no swap on commit 9297f53, measured
the peak memory of every stage that it reached (detailed routing 36.75 GiB,
down from 47.7 GB, with the rails' V1 cuts every 0.54 um) and put the stage
margins' endpoints into classes by cause; it did not reach the sign-off
command in its session.

## Targets and results

Figures name their runs (`runs/runs.rst`). The last column gives run
signoff-11 on the current RTL (6a15686), from the sign-off command on its
final database and the project's checks in the same make. signoff-8 figures are the
sign-off command's on that run's final database, or the flow's and the
project's checks' where marked, on the flow of commit 31de38e; signoff-4
figures are those of commit bd445a5. Timing of the macros rests on their typical-only views, so paths
through them are estimates.

| target | specification | measured | run | signoff-11 |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV | 1.0 GHz | **met** in both modes at every corner: setup +12.2 ps at SS in func, +58.4 ps in shift (the flow's extraction: +12.6 ps before the timing ECO, +12.2 ps after it) | signoff-8 | **missed**: setup -14.4 ps at SS in func, 2 of 39,462 endpoints (`sched.flipq.head_position[25]`, `[21]`) |
| hold | met | **met** in both modes at every corner: +3.1 ps at FF (the flow's extraction: +1.3 ps after the ECO's routing, +3.1 ps after the threshold-voltage ECO's hold step) | signoff-8 | met: +0.4 ps at FF |
| block time, strong, 3 slices | 512 cycles | 512 | bench `workload` | 512 |
| latency, first tile to first word | 3,076 cycles | 2,856 strong, 2,948 over mode changes | bench `workload`, `modes` | 2,856 strong, 2,948 over mode changes |
| full-rate input BER | | strong mode, 3 slices: full rate to 1.44e-3, throttled without loss from 1.46e-3 | ber-sweep | not run again |
| slices | 2 to 4 | 3 (a 2-slice build lacks the first-beat rule: strong-mode latency `7T - 512`, 3,978 cycles at T = 640, over its 3,960 bound, and mixed mode misses 3,076) | bench (CAP register) | 3; with 2 slices (`make slices`): strong and mixed 640.0 cycles (mixed before 6a15686: 719.5), weak 512, latency still 3,978 strong and mixed |
| instances | 96,000 planned, size bar 144,000 | 137,404 after synthesis, 153,046 placed cells in the final database | signoff-8 | 137,293 after synthesis, 152,632 placed cells |
| utilization | 53% | 52.99% at the frozen outline, 53.29% placed with taps and repairs (20,670 um2 of cells final) | signoff-8, `make check-layout` | 52.99% at the outline, 53.24% placed (20,630 um2 of cells) |
| outline | 2:1, fixed at RTL freeze | core 390.960 x 194.400 um, die 395.280 x 198.720 um, aspect 1.989 | place-5, `signoff --only lock` | same |
| SLVT share | at most 35% | 10.5% of logic cells (16,041 of 153,046) | signoff-8, `make check-layout` | 10.9% (16,620 of 152,632) |
| signal layers | M1 to M7 | M2 to M7, M8 and M9 power only; 0 router violations after detailed routing and after the ECO's routing; DRC **pass**, LVS **pass** (0 open nets) | signoff-8 | 0 router violations after detailed routing and the ECO's routing; DRC **pass**, LVS **pass** |
| slew and capacitance | Liberty limits | 0 pins over at every corner (worst slew 289.3 ps at SS of 320 ps; worst load 20.11 fF of 23.04 fF), every port buffered | signoff-8 | 0 pins over (worst slew 290.5 ps at SS; worst load 19.24 fF) |
| clock-pin slew, port skew | 60 ps at TT, 50 ps | 44.0 ps clock-pin slew at TT (signoff-1: 110.5 ps), port skew 31.1 ps at SS on `clk`, **pass** | signoff-8 | **fail**: 91.6 ps at TT on 2 clock pins (`data[3].port.rd_data[46]`, `[47]`); port skew 55.4, 56.0 and 58.2 ps at SS, TT and FF |
| power | | 181.9 mW at SS on the bench's workload, 127.6 mW of it in the memories' models and assumptions | signoff-8 | 182.0 mW at SS, 127.5 mW of it in the memories |
| static IR drop | 2% per rail | 1.46% VDD (9.22 mV at syndrome memory `banks[2]`), 1.32% VSS (signoff-1: 15.3%, 13.5%), **pass** | signoff-8 | 1.47% (9.23 mV), **pass** |
| scan | full scan, 8 chains | 18,039 SDFH flops in 8 chains of 2,254 or 2,255, 2 lockup latches; the shift simulation passes on the final netlist | signoff-8, `make scan-shift` | 18,047 flops in 8 chains of 2,255 or 2,256, 2 lockup latches; shift simulation passes |
| coverage | 90% lines and branches | 99.4% lines, 99.3% branches | signoff-8 | 99.4% lines, 99.3% branches |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff-8 | 28 of 30, 18 of 20 |
| RC correlation | mean within 5%, no path over 20 ps optimistic | mean 1.48%, **0 paths** over 20 ps (worst 6.1 ps), **pass**, with stronger drivers on long wires at global route (signoff-7 without them: mean 1.72%, 1 path, 24.6 ps) | signoff-8, `make correlate` | mean 2.45%, **0 paths** over 20 ps (worst 15.2 ps), **pass**, with the factors in `flow/rc_calibration.tcl` |
| stage margins | no endpoint over 15 ps optimistic with the margin | 256, 85 and 58 ps: **pass** (worst +238.7, +79.4, +7.2 ps) | signoff-8, `make correlate` | **fail** at the clock tree: 6 endpoints over (worst +114.1 ps against 85 ps, `sched.dispatch.entry_syndrome`); placement +229.3 of 256 and global route +12.9 of 58 pass |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks, and as release 1.1 with `--release`, 29 checks with the record | signoff-8 | **SIGNOFF FAIL** (slack, clocks), 26 checks passed |

## Closed and open

Closed: specification, interface, design-review table and verification guide;
full-size RTL with unit benches, frozen and changed since at 6a15686 for two faults; the self-checking top-level bench
with a bit-exact model, 12 runs passing, coverage and mutants above their bars
and in CI, and a BER sweep outside CI (`make ber-sweep`); technology set-up
with its guide and a record that it holds nothing of the block and only
the kit's RC figures, this block's RC factors being in
`flow/rc_calibration.tcl` (run tech-setup-2); synthesis and constraints by mode; floorplan,
macro and pin placement, power grid, scan with a designed scan-enable tree,
placement, clock tree, global and detailed routing, antenna check, fill, the
timing ECO and a threshold-voltage ECO for setup, slew and hold, final database, GDS and the hand-off
views with their load checks and the pin order as scripted stages; the
integration notes; `scripts/check_floorplan.tcl`, `scripts/scan_shift_sim.py`,
`scripts/xprop_sim.sh` and `tb/unit/run_tables.sh`, each seen to fail on a
damaged input. The flush on a stopped line and the weak rows' S5 in the
dispatch are mended (6a15686), with tests that fail on the RTL before it
and pass after it: the `framing` run with its stopped bursts (6 errors
before, none after) and the 2-slice mixed line of `make slices` (block time
719.5 cycles before, 640.0 after). Every check of the sign-off command passes on signoff-8
(SIGNOFF PASS, recorded in `runs/signoff.csv`, and released as 1.1), the
four classes that signoff-1 failed (ir, slack, clocks, electrical) among
them, as do the project's check-layout, scan-shift, xprop and both
correlation checks (RC and stage margins) in the same `make signoff`. The
RC correlation, which failed on signoff-7 by one path, passes with the
stronger drive for cells of x1 or less on long wires at global route
(`flow/weak_drivers.tcl`). `signoff/pending` is empty and removed. Every
stage records its peak memory (`build/pd/mem`), the routing stages check the
machine's memory before they start, and `make margin-classes` and `make
ir-feeds` give the stage optimism by cause and the IR drop under sparser
feeds (runs/signoff-9.rst).

Open:
- The current RTL (6a15686) is not signed off. Its layout, signoff-11
  (runs/signoff-11.rst), fails slack and clocks, and the stage margins fail
  at the clock tree:
  - setup -14.4 ps at SS on `sched.flipq.head_position[25]` and `[21]`: a
    path with two long wires, whose capture register is clocked 48.5 ps
    before its launch register; the ECO's sizing reached -8.2 ps on
    estimates. Those registers' outputs have over 600 ps of setup slack, so
    a later clock on them (a clock buffer before each, hold repair after)
    is the planned ECO.
  - two clock pins at 91.6 ps at TT (limit 60 ps), `data[3].port.rd_data[46]`
    and `[47]`, at the end of a 36 um branch of a leaf net whose third load
    got an ECO clock buffer of its own; the ECO must move every load at the
    end of such a branch to the new buffer.
  - port skew 55.4 to 58.2 ps (limit 50 ps): 57 egress registers are
    clocked 45 to 55 ps after the mean of the 265 port registers; the cause
    in the tree has not been read yet.
  - stage margins: 6 endpoints of `sched.dispatch.entry_syndrome` are more
    than 15 ps more optimistic at the clock tree than routed, over the
    85 ps margin.
  - hold at FF is +0.4 ps on sign-off (+4.4 ps in the flow's extraction).
- The doc/integration.rst figures are still those of signoff-8 and
  signoff-9, on the RTL before 6a15686.
- Mutant 31 of the sign-off run survives: the dispatch's error flag from S1,
  S3 and parity stuck at 1 (`rtl/scd_dispatch.sv` line 119) only slows
  dispatch, which the twelve runs with 3 slices do not see; the 2-slice
  mixed line of `make slices` would, but it is outside the sign-off bench.
  Mutant 18 (`colsyn.busy` reset value) survives too.
- With 2 slices the strong and mixed lines still fail the latency bound at
  3,978 cycles against 3,960 (`make slices`), since the RTL lacks the
  first-beat rule of a 2-slice build; `make slices` reports them as
  failing runs.
- signoff-8 is not one uninterrupted run from an empty folder: its stages
  up to the clock tree were copied from signoff-7's folder (make kept them,
  their content stamps being the same), and the make was stopped once in
  the ECO's routing and resumed. signoff-11 ran from an empty folder to
  the sign-off command without interruption, on the current RTL and flow,
  and failed as above. signoff-9 began from an
  empty folder on the current flow and was stopped in the ECO's routing
  (iteration 1 of 12), to leave the machine to the feed analyses before
  its session ended; its stages up to there match signoff-8's results.
- Margins on signoff-8 are thin: setup +12.2 ps at SS, hold +3.1 ps at FF
  (both from the flow's own extraction, which sign-off matched to the
  0.1 ps), the worst slew pin 31 ps under its limit and port skew 31.1 ps
  of 50 ps.
- Router memory: with the M1 to M2 rail cuts every 0.54 um instead of every
  36 nm (5.78 million V1 cuts down to 0.37 million) and jemalloc in both
  routing stages, detailed routing peaked at 36.75 GiB resident with no
  swap on this 47.2 GiB machine (signoff-9; signoff-8: 47.7 GB with swap),
  and every other stage measured stays under 7 GiB. The router keeps each
  finished clip's design-rule data, a copy of every shape in its 8 um window,
  until its batch of 1,024 clips ends (runs/signoff-9.rst). The ECO's
  routing peaked at 37.8 GiB in its first iteration, since every clip of a
  routed design already holds its wires; its later iterations, the
  threshold-voltage ECO, the final stages and the sign-off command's run
  have not yet been measured without swap.
- Stage margins are still signoff-8's table (256, 85 and 58 ps). On
  signoff-9's databases (`make margin-classes`) placement's and the clock
  tree's worst endpoints are the 128 ingress inputs, whose registers are
  clocked 50 to 66 ps after the port reference and so get hold buffers at
  the clock tree and global route (seven on `ing_data[7]`, about 22 ps of
  setup each at SS); without these endpoints the worst figures
  would be +155.5 and +66.6 ps. Next come the ideal clock at placement (41
  endpoints, up to +155.5 ps) and long nets that global route takes around
  the congested band above the syndrome memories. Neither cause has been
  fixed yet, so the table has not been derived again. Repair on global-route
  wires at placement was tried (place-6) and not adopted: it halved the miss
  at global route but left the clock tree up to 196 ps optimistic and cost
  91 minutes.
- The IR-drop figure rests on the stated bump map (`signoff/scd.power.toml`),
  which the chip's floorplan must give at least: with a bump of each rail
  every 100 um the drop is 4.74% and 4.23%, over the 2% limit, and fed only
  at the ends of the M9 straps it is 1.66% and 1.63% before the drop in the
  chip's grid (`make ir-feeds` on signoff-9's routed database,
  doc/integration.rst).
- The instance count is near three times the first estimate of 48,000 (see
  the specification's Sizing section).
- The ingress write request to the data ports is registered at the ingress only,
  with the grant returned in the same cycle, against the plan's register at both
  ends of a long wire. Placement meets timing with it.
- In strong mode with 3 slices the worst latency reaches 3,050 cycles at an
  input BER of 1.44e-3, close to the bound of 3,076, and exceeds it once the
  line is throttled (run ber-sweep).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `scd.sv` is the top |
| `model/` | behavioural models of the two kit macros, used by the benches |
| `tb/` | top-level self-checking bench and bit-exact reference model (`scd_model_pkg.sv`); `tb/unit/` unit benches; `tb/scan/` and `tb/xprop/` the benches of the scan and four-state checks |
| `constraints/` | SDC by mode (`scd_func.sdc`, `scd_shift.sdc`) with the shared part |
| `scripts/` | technology set-up, table generator, floorplan, scan, four-state and correlation checks, IR-drop feed points, pin order, BER sweep |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design-review table, verification, integration notes with the pin order, technology set-up |
| `runs/` | run table, run records, layout picture |

## Tools

The build needs the machine's installed tools: the sign-off command `signoff`
(the project's sign-off; only SIGNOFF PASS counts as signed off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, jemalloc
(Debian package libjemalloc2, for both routing stages), GNU time (Debian
package time, for each stage's peak memory in `build/pd/mem`), Yosys with
`read_slang`, KLayout, Verilator 5, Icarus Verilog, Python 3 and GNU make.
Detailed routing needs 42 GiB of memory and swap (in signoff-9, at 12
threads and with no swap, the main route peaked at 36.75 GiB and the ECO's
routing at 37.8 GiB in its first iteration), and both routing stages stop at
their start on a machine with less; every other stage measured stays under
7 GiB.

## Use

    make synth            # build/scd/1_synth.v and the synthesis reports
    make place            # floorplan, power grid, scan and placement to build/scd/3_place.odb
    make cts grt          # clock tree, global routing with repair and stronger drivers on long wires
    make drt route        # detailed routing; antenna check and repair, fill
    make eco-repair       # extraction and timing repair of the routed database
    make eco              # then detailed routing of the nets that the repair changed
    make eco-vt           # extraction again, and threshold-voltage swaps only for setup, slew and hold (no wire moves)
    make finish gds       # final database, netlist, DEF, SPEF and GDS
    make views            # hand-off views in build/scd/views: GDS, LEF, Liberty by mode and corner, netlist, SPEF, SDC by mode
    make pin-order        # doc/pin_order.rst from the final database (PIN_ORDER_SOURCE names its run)
    make power-sources    # feed points of the IR-drop check, after the floorplan
    make ir-feeds         # IR drop with each rail fed every 100 um and at the M9 pins' ends only (analysis, not sign-off)
    make margin-classes   # stage optimism at the 1,000 worst routed endpoints, in parts and classes by cause
    make unit             # unit benches of the blocks
    make ber-sweep        # credit waits of the bench against input BER (runs/ber-sweep.rst)
    make slices           # top-level bench built with 2 slices: continuous lines in each mode and mode changes (not in CI)
    make -j3 test         # what CI runs (the test command)
    make -j6 signoff      # everything to GDS, then the views, every sign-off check and own script side by side
                          # (SIGNOFF_FLAGS=--record writes runs/signoff.csv)

`.ci/run`, which runs `make -j3 test`, took 20.7 minutes from a clean clone
of commit 233d160 on this machine (beside a sign-off run), with an empty
build folder and only PATH and an empty HOME in its environment, and passed;
it ran the top-level bench, coverage and mutants through
`signoff run --only lock,design,bench,coverage,mutants`, the GF table and
four-state checks, the flow through placement, `signoff run --early` on the
placed database and `scripts/check_floorplan.tcl`. Every stage reruns only
when the content of its inputs changes. Make `build/` a link to a folder
outside the checkout before you start.
