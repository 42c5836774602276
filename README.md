# Polmont-SCD

Polmont-SCD is one hard-decision staircase FEC decoder slice of an 800G coherent
DSP. It takes 128 bits of coded line a cycle from the inner soft decoder,
corrects them over a sliding window of five 256 x 256-bit blocks with extended
BCH codes over GF(2^9) (t = 3 strong rows, t = 2 weak rows), and hands 128-bit
payload words to the client framer. It is one flat block, `scd`, in ASAP7 at
1.0 GHz, with six `fakeram7_256x256` data macros and twelve
`fakeregfile_64x64` syndrome macros.

![placed layout of run place-5](runs/placed.png)

The design is **not signed off**. The RTL is frozen, and so is the outline:
core 390.960 x 194.400 um, die 395.280 x 198.720 um (78,550 um2). On the
frozen RTL and outline the flow reaches global routing with no overflow,
setup met by +10.0 ps and hold by +4.6 ps (run grt-3). Detailed routing was
started on the earlier design and on the frozen one, and each run was stopped
after two iterations (route-2, route-3). The clock tree has changed since
(cts-4), so the GDS, the ECO stage and the full sign-off run are still open.

## Targets and results

Figures come from the runs named in `runs/runs.rst`. Rows that name
synth-3, place-5, cts-3 or grt-3 are on the frozen RTL of commit 9bcb0c6 and
the flow of that commit. cts-4 ran the clock-tree stage of commit c8ad6ff,
which the next route starts from. Timing before routing rests on
placement or global-route parasitics and on the typical-only views of the
macros, so it is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV | 1.0 GHz | setup WNS +10.0 ps at global route | grt-3 |
| hold, FF | met | WNS +4.6 ps at global route (+17.6 ps at SS) | grt-3 |
| block time, strong, 3 slices | 512 cycles | 512 | bench `workload` |
| latency, first tile to first word | 3,076 cycles | 2,856 strong, 2,948 over mode changes | bench `workload`, `modes` |
| slices | 2 to 4 | 3 | bench (CAP register) |
| instances | about 48,000 | 137,422 after synthesis, 151,932 at global route | synth-3, grt-3 |
| utilization | 53% | 53.0% at the frozen outline, 53% at global route | place-5, grt-3 |
| outline | 2:1, fixed at RTL freeze | core 390.960 x 194.400 um, die 395.280 x 198.720 um | place-5 |
| SLVT share | at most 35% | 10.2% of logic cells after placement | place-5 |
| signal layers | M1 to M7 | M2 to M7 at global route, no overflow, M8 and M9 power only | grt-3 |
| static IR drop | 2% per rail | not run; the check is set up with feed points at the bumps | |
| scan | full scan, 8 chains | 18,039 SDFH flops in 8 chains of 2,254 or 2,255, 2 lockup latches; the shift simulation passes on the grt-3 netlist | grt-3 |
| coverage | 90% lines and branches | 99.4% lines, 99.3% branches | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `signoff --only mutants` |
| sign-off | SIGNOFF PASS | not run in full; lock, design, bench, coverage, mutants, placement, sdc, constrained and exceptions pass in CI; size, structure, equiv, rtl, crossings and gatesim pass on the cts-3 database | cts-3 |

## Closed and open

Closed: specification, interface, design-review table and verification guide;
full-size RTL with unit benches, frozen; the self-checking top-level bench
with a bit-exact model, 12 runs passing, coverage and mutants above their bars
and in CI; technology set-up, synthesis and constraints by mode; floorplan,
macro and pin placement, power grid, scan, placement, clock tree and global
routing as scripted stages; `scripts/check_floorplan.tcl`,
`scripts/scan_shift_sim.py`, `scripts/xprop_sim.sh` and
`tb/unit/run_tables.sh`, each seen to fail on a damaged input; the
crossings of the sign-off configuration; the cause of the `rtl` failure
(registers that synthesis replaced by constants, runs/synth-3.rst).

Open:
- Detailed routing has not finished. route-2, on the earlier design, left
  21,401 violations after two iterations (60 and 73 minutes) and was stopped
  in the third, since the count had almost stopped falling. route-3, on the
  frozen design (grt-3), left 12,414 after two iterations (49 and 56
  minutes), most of them in the logic band between the macro rows, and was
  stopped because cts-4 replaces its database. Detailed routing at this size
  takes about 46 GB, so on this 47 GB machine it needs swap space.
- The ECO stage (`flow/eco.tcl`), finishing, GDS, the hand-off views and
  `make signoff` have not run on the design. The ECO, finishing, GDS and
  correlation scripts have run once on the flow's example design `gcd`,
  which found the rebuffering fault fixed in `flow/eco.tcl`. The scan shift
  simulation has run on the grt-3 netlist, not yet on a routed one.
- Static IR drop has not been analysed. The feed points are 45 bumps on a
  25 x 50 um grid (`signoff/scd.power.toml`, written by
  `make power-sources`), an assumption until the package's bump map is known.
- The RC and stage-margin correlations have not run on this design, so the
  technology set-up's per-layer RC is not calibrated yet.
- In grt-3 the memory clock pins hung on leaf nets of the register tree,
  with slews up to 113 ps at the slow corner against sign-off's clock-pin
  bar of 60 ps at the typical corner. The clock-tree stage now gives each
  memory a buffer of its own (22 to 37 ps in run cts-4, placement
  parasitics), so global and detailed routing must run again from the
  clock tree (runs/cts-4.rst).
- The ingress credit register is clocked 29.7 ps later than the mean
  register arrival at the slow corner on grt-3 (placement parasitics),
  against sign-off's port-skew bar of 30 ps.
- The instance count is near three times the estimate of 48,000 (see the
  specification's Sizing section).
- The ingress write request to the data ports is registered at the ingress only,
  with the grant returned in the same cycle, against the plan's register at both
  ends of a long wire. Placement meets timing with it.
- The input BER between 1e-3 and 5e-3 at which throttling starts is not
  measured.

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
    make eco              # extraction, timing repair and rerouting of the changed nets
    make finish gds       # final database, netlist, DEF, SPEF and GDS
    make views            # hand-off views in build/scd/views: GDS, LEF, Liberty (slow, fast), netlist, SPEF, SDC
    make power-sources    # feed points of the IR-drop check, after the floorplan
    make unit             # unit benches of the blocks
    make -j3 test         # what CI runs (the test command)
    make -j4 signoff      # everything to GDS and the views, then every sign-off check and own script

`make -j3 test` took 17 min 12 s from a clean checkout of commit 72209bb
on this machine, with an empty HOME. It
runs the top-level bench, coverage and mutants through
`signoff run --only lock,design,bench,coverage,mutants`, the GF table and
four-state checks, the flow through placement, `signoff run --early` on the
placed database and `scripts/check_floorplan.tcl`. Every stage reruns only
when the content of its inputs changes. Make `build/` a link to a folder
outside the checkout before you start.
