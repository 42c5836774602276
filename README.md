# Polmont-SCD

Polmont-SCD is one hard-decision staircase FEC decoder slice of an 800G coherent
DSP. It takes 128 bits of coded line a cycle from the inner soft decoder,
corrects them over a sliding window of five 256 x 256-bit blocks with extended
BCH codes over GF(2^9) (t = 3 strong rows, t = 2 weak rows), and hands 128-bit
payload words to the client framer. It is one flat block, `scd`, in ASAP7 at
1.0 GHz, with six `fakeram7_256x256` data macros and twelve
`fakeregfile_64x64` syndrome macros.

![routed layout of run signoff-13: data memories along the north edge, syndrome memories along the south edge, ingress pins on the west, egress on the east, APB and scan on the south](runs/routed.png)

The outline is frozen: core 390.960 x 194.400 um, die 395.280 x 198.720 um
(78,550 um2). Commit 6a15686 changed the RTL after the freeze for two
faults: a flush after a burst that stopped inside a block never ended (a
waiting flush now abandons the block in progress once its line has been
idle for 256 cycles), and weak rows counted their S5 as an error in the
dispatch's error flag, which held a 2-slice mixed line at a block time of
719.5 cycles (now 640.0). The same commit put the kit's RC back into the
technology set-up and this block's RC factors into `flow/rc_calibration.tcl`.

The block is delivered as the frozen layout with one functional ECO, the
line-idle ECO (commit 631e043, `eco/`). A waiting flush abandoned a block
whose sender the stalled ingress had held without credits; the ingress now
counts a stopped line only while its input buffer is empty. The RTL in
`rtl/` is the frozen RTL and builds the frozen database; `make` applies
`eco/line_idle.patch` (RTL and bench) to a copy in `build/eco/src`, and
`eco/line_idle.tcl` adds nine cells to the frozen final database. The result
is signed off by run signoff-13 (runs/signoff-13.rst) with
`signoff/scd_eco.toml`: **SIGNOFF PASS**, 29 checks passed and none failed,
the `frozen` check included (9 cells added, none moved or removed), with
both correlations passing in the same `make -j4 signoff
SIGNOFF_FLAGS=--record` at 631e043. Timing is met in both modes at every
corner (setup +7.3 ps at SS, hold +0.4 ps at FF), DRC and LVS are clean,
clock-pin slew is 51.5 ps and port skew on `clk` 25.7 ps in func, the RC correlation has a
mean of 2.45% and no path more than 20 ps optimistic (worst 15.2 ps), and
the stage margins hold with the worst endpoints at +229.3, +114.1 and
+30.2 ps against 256, 100 and 58 ps. Its figures are recorded under
`scd_eco` in `runs/signoff.csv`.

The frozen layout is that of run signoff-12 (runs/signoff-12.rst), SIGNOFF
PASS with `signoff/scd.toml` (`make signoff-frozen`), released as 1.2 (git
tag `v1.2`, commit f508690). signoff-13 rebuilt its ECO stages at bf66005
and got a byte-identical final database.

The RTL before 6a15686 was signed off by run signoff-8 (runs/signoff-8.rst)
and released as 1.1 (git tag `v1.1`, commit 233d160, `signoff run
--release`, 29 checks with the record). Release 1.0 (tag `v1.0`) was run
signoff-4, which failed on 9 open nets and one slew pin, both fixed since
af3f816 (runs/signoff-5.rst).

## Targets and results

Figures name their runs (`runs/runs.rst`). signoff-13 figures are the
sign-off command's on that run's final database, or the flow's and the
project's checks' in the same make where marked. Timing of the macros rests
on their typical-only views, so paths through them are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV | 1.0 GHz | **met** in both modes at every corner: setup +7.3 ps at SS in func, +81.2 ps in shift | signoff-13 |
| hold | met | **met** in both modes at every corner: +0.4 ps at FF, `egr_ready` to `egress.word_toggle` (signoff-12: +1.2 ps on the same path) | signoff-13 |
| block time, strong, 3 slices | 512 cycles | 512 | bench `workload` |
| latency, first tile to first word | 3,076 cycles | 2,856 strong, 2,948 over mode changes | bench `workload`, `modes` |
| full-rate input BER | | strong mode, 3 slices: full rate to 1.44e-3, throttled without loss from 1.46e-3 (RTL before 6a15686, not run again) | ber-sweep |
| slices | 2 to 4 | 3; with 2 slices (`make slices`): block time 640.0 cycles strong and mixed (mixed before 6a15686: 719.5), 512 weak; latency 3,978 strong and mixed, over its 3,960 bound, since the RTL lacks the first-beat rule | bench (CAP register), `make slices` |
| instances | 96,000 planned, size bar 144,000 | 137,194 after synthesis of the patched RTL (123,547 without buffers and ties), 152,751 placed cells in the final database | signoff-13 |
| utilization | 53% | 52.99% at the frozen outline, 53.25% placed with taps and repairs (20,641 um2 of cells final) | signoff-13, `make check-layout` |
| outline | 2:1, fixed at RTL freeze | core 390.960 x 194.400 um, die 395.280 x 198.720 um, aspect 1.989 | place-5, `signoff --only lock` |
| SLVT share | at most 35% | 10.9% of logic cells (16,626 of 152,751) | signoff-13, `make check-layout` |
| signal layers | M1 to M7 | M2 to M7, M8 and M9 power only; 0 router violations after detailed routing and after the ECO's routing; DRC **pass**, LVS **pass** (0 open nets) | signoff-13 |
| slew and capacitance | Liberty limits | 0 pins over at every corner (worst slew 292.9 ps at SS of 320 ps; worst load 19.24 fF of 23.04 fF), every port buffered | signoff-13 |
| clock-pin slew, port skew | 60 ps at TT, 50 ps | 51.5 ps clock-pin slew at TT, port skew 25.7, 24.9 and 24.9 ps at SS, TT and FF on `clk` in func (as signoff-12), **pass**; the command's figure of 32.0 ps is shift mode at a scan port register (limit 500 ps there) | signoff-13 |
| power | | 182.1 mW at SS on the bench's workload, 127.5 mW of it in the memories' models and assumptions | signoff-13 |
| static IR drop | 2% per rail | 1.47% on the worst rail (9.23 mV), **pass**; in signoff-12 1.47% VDD at syndrome memory `banks[2]` and 1.32% VSS | signoff-13 |
| scan | full scan, 8 chains | 18,047 SDFH flops in 8 chains of 2,255 or 2,256, 2 lockup latches; the shift simulation passes on the final netlist | signoff-13, `make scan-shift` |
| coverage | 90% lines and branches | 99.4% lines, 99.3% branches | signoff-13 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | signoff-13 |
| RC correlation | mean within 5%, no path over 20 ps optimistic | mean 2.45%, **0 paths** over 20 ps (worst 15.2 ps), **pass**, with the block's factors in `flow/rc_calibration.tcl` and the kit's RC in the technology set-up; signoff-13 reads the frozen routed database, which the ECO does not change | signoff-13, `make correlate` |
| stage margins | no endpoint over 15 ps optimistic with the margin | 256, 100 and 58 ps: **pass** (worst +229.3, +114.1, +30.2 ps); the clock-tree margin was set from signoff-11, whose stages signoff-12 and signoff-13 share | signoff-13, `make correlate` |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks with `frozen` (ECO, `signoff/scd_eco.toml`); the frozen layout passed 28 checks and its release run (1.2) 29 | signoff-13, signoff-12 |

## Closed and open

Closed: specification, interface, design-review table and verification guide;
full-size RTL with unit benches, frozen and changed since at 6a15686 for two
faults; the self-checking top-level bench with a bit-exact model, 12 runs
passing, coverage and mutants above their bars and in CI, and a BER sweep
outside CI (`make ber-sweep`); technology set-up with its guide and a
record that it holds nothing of the block and only the kit's RC figures,
this block's RC factors being in `flow/rc_calibration.tcl` (run
tech-setup-2); synthesis and constraints by mode; floorplan, macro and pin
placement, power grid, scan with a designed scan-enable tree, placement,
clock tree, global and detailed routing, antenna check, fill, the timing ECO
(with clock-slew, port-skew and useful-skew steps) and a threshold-voltage
ECO for setup, slew and hold, final database, GDS and the hand-off views
with their load checks and the pin order as scripted stages; the integration
notes; `scripts/check_floorplan.tcl`, `scripts/scan_shift_sim.py`,
`scripts/xprop_sim.sh` and `tb/unit/run_tables.sh`, each seen to fail on a
damaged input. The flush on a stopped line and the weak rows' S5 in the
dispatch are mended (6a15686), with tests that fail on the RTL before it and
pass after it: the `framing` run with its stopped bursts (6 errors before,
none after) and the 2-slice mixed line of `make slices` (block time 719.5
cycles before, 640.0 after). Every check of the sign-off command passes on
signoff-13, the ECO's layout, as it did on signoff-12, the frozen layout,
and so do the project's check-layout, scan-shift, xprop and both
correlation checks (RC and stage margins) in the same `make signoff`. `signoff/pending` is empty and removed. Every stage
records its peak memory (`build/pd/mem`), the routing stages check the
machine's memory before they start, and `make margin-classes` and `make
ir-feeds` give the stage optimism by cause and the IR drop under sparser
feeds (runs/signoff-9.rst).

The line-idle ECO is closed: the flush rule as built is stated in the
specification's Flush section and the interface, the patched bench's
`framing` run now ends with the `flush_stall` test (sender 13 cycles late,
a stall of 1,124 cycles), which fails on the frozen RTL and passes on the
patched one, the ingress unit bench has a full-buffer stall case that does
the same, and signoff-13 signs the layout off.

Open:
- Margins on signoff-13 are thin: setup +7.3 ps at SS and hold +0.4 ps at
  FF on the `egr_ready` input to `egress.word_toggle` (signoff-12: +1.2 ps on
  the same path), whose budget counts from the mean register arrival. The
  ECO's routing frees every scan-enable net, so wires near them move; why
  this path lost 0.8 ps was not traced.
- The `flush_stall` stall falls at the same block and beat for every seed
  tried, and runs with 3 slices only. The bench's count of a stopped line
  follows the sender's credits and starts a few cycles after the RTL's.
- `eco/line_idle.tcl` repeats the locked legalization of `flow/eco.tcl`
  (about 12 lines), since the frozen flow's scripts are left unchanged.
- The clock-tree stage margin rose from 85 to 100 ps with signoff-11's
  optimism (+114.1 ps at `sched.dispatch.entry_syndrome`, most of it lost
  between the clock tree and global route). signoff-12 shares signoff-11's
  databases up to detailed routing, so its pass of that margin is not an
  independent check. No layout from an empty folder has run with the
  current ECO.
- The ECO's clock changes are judged on estimates. A first attempt in
  signoff-12 hung new leaves on a level-6 tree net, and once that net was
  routed again its far leaves' input slew rose from 92 to 245 ps and hold
  missed by 58.9 ps; the stage as committed leaves that net's pins alone.
- Mutant 31 of the sign-off run survives: the sign-off tool forces the
  error flag of row 0 of each octet to 1 (`rtl/scd_dispatch.sv` line 119).
  That changes only timing under errors. With 3 slices every counter and
  STATUS bit is unchanged, and the twelve runs pass; with 2 slices the line
  runs of `make slices` give the same figures as without it. A strong line
  at an input BER of 1.44e-3 over 4,000 blocks shows it (credit waits of
  166 to 430 cycles against none without it), but that run takes about
  65 s and is not in the bench. The same flag stuck at 1 for all eight rows
  fails every 2-slice line run (block time 1,040 cycles). Mutant 18
  (`colsyn.busy` reset value) survives too.
- A probe of the sign-off netlist (no mutant) at an input BER of 1.48e-3,
  seed 21, 1,000 blocks, gave one block a latency of 3,080 cycles, over the
  3,076 bound, with no credit wait. It has not been checked on the RTL.
- With 2 slices the strong and mixed lines still fail the latency bound at
  3,978 cycles against 3,960 (`make slices`), since the RTL lacks the
  first-beat rule of a 2-slice build; `make slices` reports them as
  failing runs.
- In strong mode with 3 slices the worst latency reaches 3,050 cycles at an
  input BER of 1.44e-3, close to the bound of 3,076, and exceeds it once the
  line is throttled (run ber-sweep, on the RTL before 6a15686).
- Router memory: detailed routing peaked at 36.57 GiB (signoff-11) and the
  ECO's routing at 37.64 GiB (signoff-12), resident with no swap on this
  47 GiB machine; every other stage measured, the sign-off command
  included (13.37 GiB), stays under 14 GiB.
- Stage optimism by cause (`make margin-classes`) and the IR drop under
  sparser feeds (`make ir-feeds`) were measured on signoff-9, before
  6a15686, and not again. On signoff-9 the worst placement and clock-tree
  endpoints were the 128 ingress inputs, whose registers get hold buffers at
  the clock tree and global route; with a bump of each rail every 100 um
  the drop was 4.74% and 4.23%, over the 2% limit, so the chip's bump map
  must be at least as dense as the sign-off feed (`signoff/scd.power.toml`,
  doc/integration.rst).
- The instance count is near three times the first estimate of 48,000 (see
  the specification's Sizing section).
- The ingress write request to the data ports is registered at the ingress only,
  with the grant returned in the same cycle, against the plan's register at both
  ends of a long wire. Placement meets timing with it.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `scd.sv` is the top |
| `model/` | behavioural models of the two kit macros, used by the benches |
| `tb/` | top-level self-checking bench and bit-exact reference model (`scd_model_pkg.sv`); `tb/unit/` unit benches; `tb/scan/` and `tb/xprop/` the benches of the scan and four-state checks |
| `constraints/` | SDC by mode (`scd_func.sdc`, `scd_shift.sdc`) with the shared part |
| `scripts/` | technology set-up, table generator, floorplan, scan, four-state and correlation checks, IR-drop feed points, pin order, BER sweep |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `eco/` | the line-idle ECO: RTL and bench patch, netlist script, make rules |
| `signoff/` | sign-off configurations (frozen layout, ECO, shared part) and the locked limits |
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
    make views            # hand-off views in build/scd/views (the ECO's: build/eco/scd/views, by make signoff): GDS, LEF, Liberty by mode and corner, netlist, SPEF, SDC by mode
    make pin-order        # doc/pin_order.rst from the final database (PIN_ORDER_SOURCE names its run)
    make power-sources    # feed points of the IR-drop check, after the floorplan
    make ir-feeds         # IR drop with each rail fed every 100 um and at the M9 pins' ends only (analysis, not sign-off)
    make margin-classes   # stage optimism at the 1,000 worst routed endpoints, in parts and classes by cause
    make unit             # unit benches of the blocks
    make ber-sweep        # credit waits of the bench against input BER (runs/ber-sweep.rst)
    make slices           # top-level bench built with 2 slices: continuous lines in each mode and mode changes (not in CI)
    make eco-src          # the RTL and bench with eco/*.patch, in build/eco/src
    make eco-gds          # the frozen final database, then the line-idle ECO on it to build/eco/scd/final.gds
    make -j3 test         # what CI runs (the test command)
    make -j6 signoff      # everything to GDS, ECO included, then the views, every sign-off check and own script
                          # side by side on the ECO's database (SIGNOFF_FLAGS=--record writes runs/signoff.csv)
    make signoff-frozen   # the same on the frozen layout alone

`.ci/run`, which runs `make -j3 test`, took 15.7 minutes from a clean clone
of commit 631e043 on this machine (beside the ECO's routing), with an empty
build folder and only PATH and an empty HOME in its environment, and passed;
it ran the top-level bench of the patched copy, coverage and mutants through
`signoff run signoff/scd_eco.toml --only lock,design,bench,coverage,mutants`, the GF table and
four-state checks, the flow through placement, `signoff run --early` on the
placed database and `scripts/check_floorplan.tcl`. Every stage reruns only
when the content of its inputs changes. Make `build/` a link to a folder
outside the checkout before you start.
