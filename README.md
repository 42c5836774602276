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
395.280 x 198.720 um (78,550 um2). Run signoff-7 (runs/signoff-7.rst) gave
**SIGNOFF PASS** (28 checks passed, none failed) on the current flow's
stages at commits 987dfc1 to 05dce5f: timing met in both modes at every
corner (setup +8.1 ps at SS, hold +4.7 ps at FF), no open net, DRC and LVS
clean, every pin within its slew and load limits, IR drop 1.46% and 1.32%,
clock-pin slew 43.7 ps and port skew 29.9 ps. It is `make signoff` begun
from an empty build folder at 987dfc1, interrupted twice and resumed on the
same folder (once during the ECO's routing, once to add a hold step to the
threshold-voltage ECO, which had left hold at -1.3 ps at FF), with the
figures recorded by `signoff run --record` in a run of its own
(`runs/signoff.csv`). It has not been run as a release.

The block is not closed: the RC correlation fails on signoff-7 by one path
of 1,000 (24.6 ps optimistic against the 20 ps bar; mean 1.72%), while the
stage margins pass. The measure for it, a stronger drive for x1 cells on
long wires at global route (commits f8e2ddc and 31de38e), was judged on
signoff-7's own databases and left no path over 20 ps (worst 10.3 ps). Its
full run, signoff-8 (runs/signoff-8.rst), is under way and has no result
yet: its global route swapped 1,230 drivers and met setup (+10.1 ps at SS)
and hold (+3.1 ps at FF) on its estimates, as signoff-7's did; its
detailed route ended with 0 violations, and its extracted routed design
before the ECO meets setup by +12.6 ps at SS (signoff-7: +7.9 ps) and hold
by +0.2 ps at FF. On its own databases the RC correlation **passes**:
mean 1.48%, no path over 20 ps (worst 6.1 ps); its sign-off verdict and
stage margins are not measured yet.
Release 1.0 (git tag `v1.0`) remains run signoff-4, a clean-checkout run of
bd445a5 that gave SIGNOFF FAIL on 9 open nets and one slew pin; both causes
are fixed since af3f816 (runs/signoff-5.rst). signoff-6 (af3f816) gave
SIGNOFF PASS on signoff-4's build folder before the capacitance factors of
987dfc1. signoff-1 (commit 0830483) failed ir, slack, clocks and electrical;
signoff-3 rebuilt the flow with their fixes (runs/signoff-3.rst).

## Targets and results

Figures name their runs (`runs/runs.rst`). signoff-7 figures are the
sign-off command's on that run's final database, or the flow's and the
project's checks' where marked, at commits 987dfc1 to 05dce5f; signoff-4
figures are those of commit bd445a5. Timing of the macros rests on their typical-only views, so paths
through them are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV | 1.0 GHz | **met** in both modes at every corner: setup +8.1 ps at SS in func, +65.6 ps in shift (the flow's extraction: +7.9 ps before the timing ECO, +8.1 ps after it) | signoff-7 |
| hold | met | **met** in both modes at every corner: +4.7 ps at FF (the flow's extraction: -1.3 ps after the ECO's routing, before the threshold-voltage ECO's hold step) | signoff-7 |
| block time, strong, 3 slices | 512 cycles | 512 | bench `workload` |
| latency, first tile to first word | 3,076 cycles | 2,856 strong, 2,948 over mode changes | bench `workload`, `modes` |
| full-rate input BER | | full rate to 1.44e-3, throttled without loss from 1.46e-3 | ber-sweep |
| slices | 2 to 4 | 3 | bench (CAP register) |
| instances | 96,000 planned, size bar 144,000 | 137,404 after synthesis, 153,090 placed cells in the final database | signoff-7 |
| utilization | 53% | 52.99% at the frozen outline, 53.26% placed with taps and repairs (20,651 um2 of cells final) | signoff-7, `make check-layout` |
| outline | 2:1, fixed at RTL freeze | core 390.960 x 194.400 um, die 395.280 x 198.720 um, aspect 1.989 | place-5, `signoff --only lock` |
| SLVT share | at most 35% | 10.5% of logic cells (16,107 of 153,090) | signoff-7, `make check-layout` |
| signal layers | M1 to M7 | M2 to M7, M8 and M9 power only; 0 router violations after detailed routing and after the ECO's routing; DRC **pass**, LVS **pass** (0 open nets) | signoff-7 |
| slew and capacitance | Liberty limits | 0 pins over at every corner (worst slew 301.9 ps at SS of 320 ps; worst load 20.06 fF of 23.04 fF), every port buffered | signoff-7 |
| clock-pin slew, port skew | 60 ps at TT, 50 ps | 43.7 ps clock-pin slew at TT (signoff-1: 110.5 ps), port skew 29.9 ps at SS on `clk`, **pass** | signoff-7 |
| power | | 181.9 mW at SS on the bench's workload, 127.6 mW of it in the memories' models and assumptions | signoff-7 |
| static IR drop | 2% per rail | 1.46% VDD (9.22 mV at syndrome memory `banks[2]`), 1.32% VSS (signoff-1: 15.3%, 13.5%), **pass** | signoff-7 |
| scan | full scan, 8 chains | 18,039 SDFH flops in 8 chains of 2,254 or 2,255, 2 lockup latches; the shift simulation passes on the final netlist | signoff-7, `make scan-shift` |
| coverage | 90% lines and branches | 99.4% lines, 99.3% branches | signoff-7 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff-7 |
| RC correlation | mean within 5%, no path over 20 ps optimistic | signoff-7: mean 1.72%, **1 path** over 20 ps (24.6 ps into `data[2].port.ram_addr[3]`, one `OR3x1`-driven net 16.1 fF extracted against 11.8 fF estimated); signoff-8, with stronger drivers on long wires: mean 1.48%, **0 paths** (worst 6.1 ps), **pass**, on a run that has no sign-off verdict yet | signoff-7, signoff-8 |
| stage margins | no endpoint over 15 ps optimistic with the margin | 256, 85 and 58 ps: **pass** (worst +239.3, +80.3, +18.4 ps) | signoff-7 |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks (a clean-folder run interrupted twice and resumed; no release run); signoff-4, the release run: SIGNOFF FAIL | signoff-7, signoff-4 |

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
damaged input. Every check of the sign-off command passes on signoff-7
(SIGNOFF PASS, the current flow up to 05dce5f, recorded in
`runs/signoff.csv`), the four classes that signoff-1 failed (ir, slack,
clocks, electrical) among them, as do the project's check-layout,
scan-shift, xprop and stage-margin checks on that run. A full `make
signoff` from a clean checkout without interruption has been run and
recorded once (release 1.0, signoff-4, SIGNOFF FAIL).

Open (`signoff/pending` holds the one failing check, `correlate`):
- `make correlate` fails on the RC criterion by one path: on signoff-7,
  with the capacitance factors of rc-calibration-4 in the technology set-up,
  mean 1.72% and 1 of 1,000 paths more than 20 ps optimistic (24.6 ps; 120
  paths and 54.7 ps before the factors). The difference sits on one net
  driven by an x1 cell, which a factor per layer cannot follow. The measure,
  a stronger drive for cells of x1 or less with more than 8 fF of estimated
  wire at global route (`flow/weak_drivers.tcl`, commits f8e2ddc and
  31de38e; 1,230 cells in signoff-8), gave no path over 20 ps (worst
  10.3 ps) when applied to signoff-7's own databases, and on signoff-8's
  own global-route and routed databases it passes (mean 1.48%, worst
  6.1 ps). It stays open until signoff-8 signs off with it.
- signoff-8, the full run with that measure, began from global route on a
  copy of signoff-7's earlier stages (the same content stamps) and has no
  result yet: global route, detailed route (0 violations), antenna check,
  fill and the extraction before the ECO have finished. `make -j6 signoff
  SIGNOFF_FLAGS=--record` on its build folder resumes at the first stage
  that did not finish (the ECO's repair). Its global route was started twice: the first
  stopped at the timing repair after the swaps (EST-0104), which 31de38e
  mends.
- No release since 1.0 (signoff-4, SIGNOFF FAIL). signoff-7 gave SIGNOFF
  PASS but was interrupted twice and has not been run as a release
  (`signoff run --release`, which compares with the record and must run on
  its own).
- Margins on signoff-7 are thin: setup +8.1 ps at SS, hold +4.7 ps at FF
  (both from the flow's own extraction, which sign-off matched to the
  0.1 ps), and the worst slew pin 18 ps under its limit.
- Detailed routing and the ECO's routing peak at 47.8 GB resident on this
  47 GB machine and run into swap (signoff-7: detailed route 111 minutes;
  ECO routing 65 minutes for an attempt that stopped on DRT-1231 and 64
  minutes for the one that ended clean, with 8.7 GB of the process in
  swap). The cause, read from the logs and the router's public source: the
  router holds up to 1,024 finished clips of its 4,950 at once, about 34 MB
  each, a constant of the router rather than an option or the thread count
  (runs/signoff-7.rst). Not yet reduced.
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
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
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

`.ci/run`, which runs `make -j3 test`, took 16.8 minutes from a clean clone
of commit 6d492f6 on this machine (beside a global-route run), with an empty
build folder and only PATH and an empty HOME in its environment, and passed;
it ran the top-level bench, coverage and mutants through
`signoff run --only lock,design,bench,coverage,mutants`, the GF table and
four-state checks, the flow through placement, `signoff run --early` on the
placed database and `scripts/check_floorplan.tcl`. Every stage reruns only
when the content of its inputs changes. Make `build/` a link to a folder
outside the checkout before you start.
