# Polmont-SCD

Polmont-SCD is one hard-decision staircase FEC decoder slice of an 800G coherent
DSP. It takes 128 bits of coded line a cycle from the inner soft decoder,
corrects them over a sliding window of five 256 x 256-bit blocks with extended
BCH codes over GF(2^9) (t = 3 strong rows, t = 2 weak rows), and hands 128-bit
payload words to the client framer. It is one flat block, `scd`, in ASAP7 at
1.0 GHz, with six `fakeram7_256x256` data macros and twelve
`fakeregfile_64x64` syndrome macros.

![placement of runs signoff-4 to signoff-6: data memories along the north edge, syndrome memories along the south edge, ingress pins on the west, egress on the east, APB and scan on the south](runs/placed.png)

The RTL is frozen, and so is the outline: core 390.960 x 194.400 um, die
395.280 x 198.720 um (78,550 um2). Run signoff-8 (runs/signoff-8.rst) gave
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
with their fixes (runs/signoff-3.rst).

## Targets and results

Figures name their runs (`runs/runs.rst`). signoff-8 figures are the
sign-off command's on that run's final database, or the flow's and the
project's checks' where marked, on the flow of commit 31de38e; signoff-4
figures are those of commit bd445a5. Timing of the macros rests on their typical-only views, so paths
through them are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV | 1.0 GHz | **met** in both modes at every corner: setup +12.2 ps at SS in func, +58.4 ps in shift (the flow's extraction: +12.6 ps before the timing ECO, +12.2 ps after it) | signoff-8 |
| hold | met | **met** in both modes at every corner: +3.1 ps at FF (the flow's extraction: +1.3 ps after the ECO's routing, +3.1 ps after the threshold-voltage ECO's hold step) | signoff-8 |
| block time, strong, 3 slices | 512 cycles | 512 | bench `workload` |
| latency, first tile to first word | 3,076 cycles | 2,856 strong, 2,948 over mode changes | bench `workload`, `modes` |
| full-rate input BER | | full rate to 1.44e-3, throttled without loss from 1.46e-3 | ber-sweep |
| slices | 2 to 4 | 3 | bench (CAP register) |
| instances | 96,000 planned, size bar 144,000 | 137,404 after synthesis, 153,046 placed cells in the final database | signoff-8 |
| utilization | 53% | 52.99% at the frozen outline, 53.29% placed with taps and repairs (20,670 um2 of cells final) | signoff-8, `make check-layout` |
| outline | 2:1, fixed at RTL freeze | core 390.960 x 194.400 um, die 395.280 x 198.720 um, aspect 1.989 | place-5, `signoff --only lock` |
| SLVT share | at most 35% | 10.5% of logic cells (16,041 of 153,046) | signoff-8, `make check-layout` |
| signal layers | M1 to M7 | M2 to M7, M8 and M9 power only; 0 router violations after detailed routing and after the ECO's routing; DRC **pass**, LVS **pass** (0 open nets) | signoff-8 |
| slew and capacitance | Liberty limits | 0 pins over at every corner (worst slew 289.3 ps at SS of 320 ps; worst load 20.11 fF of 23.04 fF), every port buffered | signoff-8 |
| clock-pin slew, port skew | 60 ps at TT, 50 ps | 44.0 ps clock-pin slew at TT (signoff-1: 110.5 ps), port skew 31.1 ps at SS on `clk`, **pass** | signoff-8 |
| power | | 181.9 mW at SS on the bench's workload, 127.6 mW of it in the memories' models and assumptions | signoff-8 |
| static IR drop | 2% per rail | 1.46% VDD (9.22 mV at syndrome memory `banks[2]`), 1.32% VSS (signoff-1: 15.3%, 13.5%), **pass** | signoff-8 |
| scan | full scan, 8 chains | 18,039 SDFH flops in 8 chains of 2,254 or 2,255, 2 lockup latches; the shift simulation passes on the final netlist | signoff-8, `make scan-shift` |
| coverage | 90% lines and branches | 99.4% lines, 99.3% branches | signoff-8 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff-8 |
| RC correlation | mean within 5%, no path over 20 ps optimistic | mean 1.48%, **0 paths** over 20 ps (worst 6.1 ps), **pass**, with stronger drivers on long wires at global route (signoff-7 without them: mean 1.72%, 1 path, 24.6 ps) | signoff-8, `make correlate` |
| stage margins | no endpoint over 15 ps optimistic with the margin | 256, 85 and 58 ps: **pass** (worst +238.7, +79.4, +7.2 ps) | signoff-8, `make correlate` |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks, and as release 1.1 with `--release`, 29 checks with the record | signoff-8 |

## Closed and open

Closed: specification, interface, design-review table and verification guide;
full-size RTL with unit benches, frozen; the self-checking top-level bench
with a bit-exact model, 12 runs passing, coverage and mutants above their bars
and in CI, and a BER sweep outside CI (`make ber-sweep`); technology set-up
with its guide and a record that it holds nothing of the block, with
calibrated layer capacitances; synthesis and constraints by mode; floorplan,
macro and pin placement, power grid, scan with a designed scan-enable tree,
placement, clock tree, global and detailed routing, antenna check, fill, the
timing ECO and a threshold-voltage ECO for setup, slew and hold, final database, GDS and the hand-off
views with their load checks and the pin order as scripted stages; the
integration notes; `scripts/check_floorplan.tcl`, `scripts/scan_shift_sim.py`,
`scripts/xprop_sim.sh` and `tb/unit/run_tables.sh`, each seen to fail on a
damaged input. Every check of the sign-off command passes on signoff-8
(SIGNOFF PASS, recorded in `runs/signoff.csv`, and released as 1.1), the
four classes that signoff-1 failed (ir, slack, clocks, electrical) among
them, as do the project's check-layout, scan-shift, xprop and both
correlation checks (RC and stage margins) in the same `make signoff`. The
RC correlation, which failed on signoff-7 by one path, passes with the
stronger drive for cells of x1 or less on long wires at global route
(`flow/weak_drivers.tcl`). `signoff/pending` is empty and removed.

Open:
- signoff-8 is not one uninterrupted run from an empty folder: its stages
  up to the clock tree were copied from signoff-7's folder (make kept them,
  their content stamps being the same), and the make was stopped once in
  the ECO's routing and resumed. The last full run from an empty folder
  without interruption is signoff-4 (release 1.0).
- Margins on signoff-8 are thin: setup +12.2 ps at SS, hold +3.1 ps at FF
  (both from the flow's own extraction, which sign-off matched to the
  0.1 ps), the worst slew pin 31 ps under its limit and port skew 31.1 ps
  of 50 ps.
- Detailed routing and the ECO's routing peak at 47.7 GB resident on this
  47 GB machine and run into swap (signoff-8: detailed route 103 minutes,
  ECO routing 66 minutes). The cause, read from the logs and the router's
  public source: the router holds up to 1,024 finished clips of its 4,950
  at once, about 34 MB each, a constant of the router rather than an option
  or the thread count (runs/signoff-7.rst). The ECO's routing now
  runs under jemalloc (`flow/pd.mk`), which on signoff-8's database wrote the same
  database byte for byte in 41 minutes of routing instead of 59 and hands
  the memory back between batches (2.7 GB between iterations against
  43 GB), but each batch still peaks near 45 GB (runs/router-memory-1.rst).
  The main detailed route's iteration 0 under jemalloc matched signoff-8's
  to the violation count in 18.8 minutes instead of 30.4; a full main route
  with it has not been run, so that stage keeps the C library's allocator.
  Not yet within the machine with margin.
- The IR-drop figure rests on the stated bump map (`signoff/scd.power.toml`),
  which the chip's floorplan must give at least.
- The instance count is near three times the first estimate of 48,000 (see
  the specification's Sizing section).
- The ingress write request to the data ports is registered at the ingress only,
  with the grant returned in the same cycle, against the plan's register at both
  ends of a long wire. Placement meets timing with it.
- The worst latency reaches 3,050 cycles at an input BER of 1.44e-3, close to
  the bound of 3,076, and exceeds it once the line is throttled (run
  ber-sweep).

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
(Debian package libjemalloc2, for the ECO's routing), Yosys with
`read_slang`, KLayout, Verilator 5, Icarus Verilog, Python 3 and GNU make.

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
    make unit             # unit benches of the blocks
    make ber-sweep        # credit waits of the bench against input BER (runs/ber-sweep.rst)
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
