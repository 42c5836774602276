# Polmont-SCD

Polmont-SCD is one hard-decision staircase FEC decoder slice of an 800G coherent
DSP. It takes 128 bits of coded line a cycle from the inner soft decoder,
corrects them over a sliding window of five 256 x 256-bit blocks with extended
BCH codes over GF(2^9) (t = 3 strong rows, t = 2 weak rows), and hands 128-bit
payload words to the client framer. It is one flat block, `scd`, in ASAP7 at
1.0 GHz, with six `fakeram7_256x256` data macros and twelve
`fakeregfile_64x64` syndrome macros.

![placed layout](runs/placed.png)

The design is **not signed off**. The RTL, its bench and the flow through
global routing stand. Global routing has no overflow, hold is met, and setup
misses by 27.4 ps with global-route parasitics. Detailed routing was stopped in
its first iteration when its memory neared the machine's limit. The GDS and
the full sign-off run are open (see "Closed and open" below).

## Targets and results

Figures come from the runs named in `runs/runs.rst`, on the RTL of commit
593030b and the flow of the commit that carries this file, unless a row says
otherwise. Timing before routing rests on placement or global-route
parasitics and on the typical-only views of the macros, so it is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV | 1.0 GHz | setup WNS +7.4 ps after the clock tree | cts-2 |
| hold, FF | met | WNS +9.7 ps after the clock tree | cts-2 |
| block time, strong, 3 slices | 512 cycles | 512 | bench `workload` |
| latency, first tile to first word | 3,076 cycles | 2,856 strong, 2,948 over mode changes | bench `workload`, `modes` |
| slices | 2 to 4 | 3 | bench (CAP register) |
| instances | about 48,000 | 136,660 after synthesis, 147,908 after the clock tree | synth-2, cts-2 |
| utilization | 53% | 53.0% at the outline, 56% after the clock tree | place-4, cts-2 |
| outline | 2:1 | core 376.7 x 190.1 um, die 381.0 x 194.4 um | place-4 |
| SLVT share | at most 35% | 10.5% of logic cells after placement | place-4 |
| signal layers | M1 to M7 | M2 to M7 at global route, no overflow, M8 and M9 power only | grt-2 |
| setup at global route | 1.0 GHz | WNS -27.4 ps, TNS -0.25 ns after repair (-125.9 ps before) | grt-2 |
| hold at global route | met | +25.9 ps slow, +8.9 ps fast after repair | grt-2 |
| static IR drop | 2% per rail | not run | |
| scan | full scan, 8 chains | 18,002 SDFH flops in 8 chains of 2,250 or 2,251, 3 lockup latches; shift simulation passes | cts-2 |
| coverage | 90% lines and branches | 99.3% lines, 99.2% branches | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `signoff --only mutants` |
| sign-off | SIGNOFF PASS | not run in full; lock, design, bench, coverage, mutants, crossings and `--early` pass; on the clock-tree database size, structure, equiv and gatesim pass and rtl fails | cts-2 |

## Closed and open

Closed: specification, interface, design-review table and verification guide;
full-size RTL with unit benches; the self-checking top-level bench with a
bit-exact model, 12 runs passing, coverage and mutants above their bars;
technology set-up, synthesis and constraints by mode; floorplan, macro and pin
placement, power grid, scan, placement and clock tree as scripted stages;
`scripts/check_floorplan.tcl`, `scripts/scan_shift_sim.py`,
`scripts/xprop_sim.sh` and `tb/unit/run_tables.sh`, each seen to fail on a
damaged input; the crossings of the sign-off configuration.

Open:
- Setup misses by 27.4 ps at global route, in the flip queue's head select
  and the slices' early stages. Hold repair at global route took 55 minutes
  on one core. Detailed routing (route-1, 14 threads) was stopped at 60%
  of its first iteration with 40 GB in use, so the ECO stage, GDS, the
  hand-off views and the full `make signoff` have not been run. The stages exist as
  scripts.
- The sign-off check `rtl` fails on the clock-tree netlist: 972 of 21,097
  register next states and 804 macro inputs differ from the RTL, most of them
  behind bank write-mask and forward-select bits that synthesis merged. The
  check `equiv` against the synthesized netlist passes. See `signoff/pending`.
- The RC and stage-margin correlations have run only on stand-in databases,
  so the technology set-up's per-layer RC is not calibrated yet.
- Static IR drop has not been analysed.
- The instance count is near three times the estimate of 48,000 (see the
  specification's Sizing section).
- After the clock tree, the egress output registers are clocked 27.8 ps later
  than the mean register arrival at the slow corner, against sign-off's bar of
  30 ps. Routing may push them over.
- The ingress write request to the data ports is registered at the ingress only,
  with the grant returned in the same cycle, against the plan's register at both
  ends of a long wire. Placement meets timing with it.
- The input BER between 1e-3 and 5e-3 at which throttling starts is not
  measured.
- RTL freeze has not been declared, so the outline is not a locked goal yet.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `scd.sv` is the top |
| `model/` | behavioural models of the two kit macros, used by the benches |
| `tb/` | top-level self-checking bench and bit-exact reference model (`scd_model_pkg.sv`); `tb/unit/` unit benches; `tb/scan/` and `tb/xprop/` the benches of the scan and four-state checks |
| `constraints/` | SDC by mode (`scd_func.sdc`, `scd_shift.sdc`) with the shared part |
| `scripts/` | technology set-up, table generator, floorplan, scan, four-state and correlation checks |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design-review table, verification |
| `runs/` | run table, run records, layout picture |

## Tools

The build needs the machine's installed tools: the sign-off command `signoff`
(the project's sign-off; only SIGNOFF PASS counts as signed off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
`read_slang`, KLayout, Verilator 5, Icarus Verilog, Python 3 and GNU make.

## Use

    make synth            # build/scd/1_synth.v and the synthesis reports
    make place            # floorplan, power grid, scan and placement to build/scd/3_place.odb
    make cts grt route    # clock tree, global and detailed routing
    make finish gds       # extraction, final database, netlist, SPEF, DEF and GDS
    make unit             # unit benches of the blocks
    make -j3 test         # what CI runs (the test command)
    make signoff          # everything to GDS, then every sign-off check and own script

`make -j3 test` took 19 min 41 s from a clean checkout on this machine. It
runs the top-level bench, coverage and mutants through
`signoff run --only lock,design,bench,coverage,mutants`, the GF table and
four-state checks, the flow through placement, `signoff run --early` on the
placed database and `scripts/check_floorplan.tcl`. Every stage reruns only
when the content of its inputs changes. Make `build/` a link to a folder
outside the checkout before you start.
