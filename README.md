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
detailed placement stand, and placed timing misses its target. Clock tree,
routing and the full sign-off run are open (see "Closed and open" below).

## Targets and results

Figures come from the runs named; `runs/runs.rst` has the table of runs and
`runs/place-1.rst` the record of the first placement. The placement figures
are from run place-1r on the RTL of commit 2b8126b, before the timing fixes of
the commit that follows it, which have not been placed yet.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV | 1.0 GHz | placed WNS -201.5 ps, TNS -266.4 ns (not met) | place-1r |
| hold, FF | met | not run (no clock tree yet) | |
| block time, strong, 3 slices | 512 cycles | 512 | bench `+test=workload` |
| latency, first tile to first word | 3,076 cycles | 2,856 strong, 2,948 over mode changes | bench `workload`, `modes` |
| slices | 2 to 4 | 3 | bench (CAP register) |
| instances | about 48,000 | 136,618 cells + 18 macros after synthesis | synth-1 |
| utilization | 53% | 53.0% floorplan, 54.5% placed | place-1r |
| outline | 2:1 | core 378.4 x 190.1 um, die 382.8 x 194.4 um | place-1r |
| SLVT share | at most 35% | 12.0% after synthesis; not measured after repair | synth-1 |
| signal layers | M1 to M7 | M2 to M7 set for routing; not routed | |
| static IR drop | 2% per rail | not run | |
| scan | full scan, 8 chains | 18,769 SDFH flops in 8 chains, 2 lockup latches | place-1r |
| sign-off | SIGNOFF PASS | `--early` PARTIAL (lock, placement, sdc, constrained, exceptions pass); bench passes | |

## Closed and open

Closed: specification, interface and design-review table; full-size RTL with
its unit benches; the self-checking top-level bench with a bit-exact model,
12 runs passing on the RTL; technology set-up, synthesis and constraints by
mode; floorplan, macro and pin placement, power grid, scan and placement as
scripted stages; `scripts/check_floorplan.tcl` (passes on the placed database
and was seen to fail on a damaged copy).

Open:
- Setup timing after placement misses the aim of -50 ps. The RTL fixes for the
  failing groups (dispatch, flip queue, bank write mask, ingress, egress, data
  ports) are in and pass the benches, but have not been placed yet.
- The instance count is near three times the estimate of 48,000 (see the
  specification's Sizing section).
- Mutants and coverage have not been run through `signoff run` yet.
- Clock tree, routing, ECO, GDS, the full sign-off run, the RC and stage-margin
  correlations and the hand-off views are not started.
- The ingress write request to the data ports is registered at the ingress only,
  with the grant returned in the same cycle, against the plan's register at both
  ends of a long wire.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `scd.sv` is the top |
| `model/` | behavioural models of the two kit macros, used by the benches |
| `tb/` | top-level self-checking bench and bit-exact reference model (`scd_model_pkg.sv`); `tb/unit/` unit benches |
| `constraints/` | SDC by mode (`scd_func.sdc`, `scd_shift.sdc`) with the shared part |
| `scripts/` | technology set-up, table generator, floorplan check |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design-review table |
| `runs/` | run table, run records, layout picture |

## Tools

The build needs the machine's installed tools: the sign-off command `signoff`
(the project's sign-off; only SIGNOFF PASS counts as signed off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, Python 3 and GNU make.

## Use

    make synth            # build/scd/1_synth.v and the synthesis reports
    make place            # floorplan, power grid, scan and placement to build/scd/3_place.odb
    make unit             # unit benches of the blocks
    make test             # what CI runs (the test command)

`make test` runs the top-level bench and mutants through
`signoff run --only lock,design,bench,mutants`, the flow through placement,
`signoff run --early` on the placed database and `scripts/check_floorplan.tcl`.
Every stage reruns only when the content of its inputs changes.
Make `build/` a link to a folder outside the checkout before you start.
