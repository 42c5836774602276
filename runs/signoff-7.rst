==========================================================
signoff-7: make signoff from a clean checkout, new factors
==========================================================

**SIGNOFF PASS**: 28 checks passed, none failed (not applicable: frozen,
antenna, rebuilt, levels, faults, record). The run began from an empty build
folder and was interrupted twice, and every stage ran once from committed
files, except the threshold-voltage ECO, which ran again after its hold step
was added:

1. ``make -j6 signoff SIGNOFF_FLAGS="--record --release"`` in a fresh clone
   of commit 987dfc1, with ``build`` linked to an empty folder under
   ``/var/cache``, 26 December 22:29 UTC to 03:22 UTC, stopped during the
   ECO's routing (DRT-1231 had ended its first attempt).
2. ``make eco-repair`` at d6390dc (03:30 to 03:42), after the cell that the
   router named had joined ``flow/eco_access.txt``.
3. The same ``make signoff`` at 40a5b96 on 27 December from 04:00 UTC: it
   began at the ECO's routing and ran the threshold-voltage ECO, the final
   database and the GDS, and was stopped at about 05:48 while writing the
   views, because that ECO had left hold at -1.3 ps at FF.
4. The same ``make signoff`` at 05dce5f from 05:49, which adds a hold step
   to the threshold-voltage ECO: it reran that ECO and everything after it.
   Its ``signoff-run`` stopped at once: the sign-off command takes
   ``--record`` and ``--release`` only in separate runs. The other targets
   (views, check-layout, scan-shift, xprop, correlate) ran in that make.
5. ``signoff run signoff/scd.toml --record --out build/signoff/scd`` (the
   ``signoff-run`` recipe without ``--release``) on the same folder, 06:16 to
   07:26 UTC, wrote ``runs/signoff.csv``.

Commits 987dfc1 to 05dce5f differ in documents, in ``flow/eco_access.txt``
(the ECO's input, whose stage reran in step 2) and in
``flow/eco_vt.tcl`` with its setting (step 4); each stage reruns only when
the content of its inputs changes, so every stage before the ECO is that of
987dfc1.

The one change from signoff-6's flow (af3f816) is in the technology set-up:
the capacitance of M4 and M5 is 1.20 times the kit's and that of M6 1.416
times (1.18 x 1.20), from run rc-calibration-4, so that global route no
longer reads long M4 to M6 nets faster than extraction does. The clock-wire
estimate takes M5's figures, so the clock tree's estimates moved too.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - technology set-up, synthesis
     - 137,404 cells after synthesis, as signoff-4
     - 6 min
   * - floorplan, placement
     - as signoff-4 (placement estimates take the kit's averaged wire
       figure, which no factor moves): 1,659 slew and 80 load misses,
       3,909 buffers
     - 3 min
   * - clock tree
     - 18 memory taps, 8 register-branch buffers; 5,187 hold buffers for
       3,089 endpoints (signoff-4: 5,115 for 3,040); setup +10.0 ps SS, hold
       +9.8 ps FF; 39,967 um2
     - 6 min
   * - global route
     - no overflow; before repair setup -245.2 ps and TNS -18.8 ns at SS
       (signoff-4: -140.7 ps, -6.0 ns, with the old factors); 1,064 slew and
       74 load misses: 2,303 buffers and 249 resizes; setup repair on 547
       endpoints (signoff-4: 221): 62 buffers, 296 resizes, +10.0 ps; hold
       repair on 1,473 endpoints from -42.4 ps: 1,948 hold buffers (signoff-4:
       25, leaving -3.3 ps), +3.3 ps at FF; 17 pins over the slew limit at
       the end (worst 494 ps, repaired by the ECO); 40,475 um2 (53%)
     - 80 min
   * - detailed route
     - 52,075, 9,011, 6,964, 183, 2 and 0 violations after iterations 0 to
       5 at 12 threads; peak 47.8 GB resident (the router's own figure),
       with up to 5.6 GB in swap
     - 111 min
   * - antenna check, fill, extraction
     - no antenna violation; extracted before the ECO: setup **+7.9 ps** at
       SS (signoff-4: -40.3 ps), hold -2.0 ps at FF
     - 6 min
   * - ECO repair
     - 36 slew misses: 46 buffers and 2 resizes; no setup violation; 21 hold
       endpoints: 5 hold buffers; 352 nets to route (signoff-4: 1,229)
     - 6 min
   * - ECO routing
     - 495 scan-enable nets lose their wires, 850 signal nets without wires
       in all. Attempt 1: 8,746 and 1,031 violations after iterations 0
       (29 min, after 5 min of preparation) and 1 (30 min), then DRT-1231 on the SI pin of
       ``ingress.queue_data[112]`` at the start of iteration 2, as in
       signoff-4 on another scan input; peak 47.7 GB resident, up to 20 GB of
       the machine in swap. Attempt 2 started at 03:16 and was stopped at
       03:22, with the run.
     - 65 min, then stopped
   * - ECO routing, resumed
     - 27 December, 04:00 UTC, ``make signoff`` on the same folder at 40a5b96
       (only documents changed since d6390dc), which began at the ECO's
       routing: 494 scan-enable nets lose their wires, 853 signal nets
       without wires. 8,741, 1,026, 358, 7, 2, 2 and 0 violations after
       iterations 0 to 6 (31 and 27 min for the first two); peak 47.6 GB
       resident, up to 8.7 GB of the process in swap
     - 64 min
   * - threshold-voltage ECO
     - extraction, then at SS setup +8.1 ps and no swap needed; no slew pin;
       hold at FF **-1.3 ps** on ``sched.dispatch.read_select[3]`` (SI, a
       scan path) after the ECO's routing. The stage had no hold step: the
       run was stopped at about 05:48, while it wrote the views, and commit 05dce5f added one
       (next row)
     - 11 min
   * - threshold-voltage ECO with hold
     - 05dce5f, same folder: two launching registers of scan paths from LVT
       to RVT, hold -1.3 to +9.2 ps and +1.7 to +12.1 ps at those
       endpoints; at FF hold +4.7 ps, at SS setup +8.1 ps as before
     - 12 min

Sign-off and the project's checks
=================================

``signoff run`` (step 5), 70 minutes: SIGNOFF PASS, 28 checks passed. From
its report:

- slack: setup +8.1 ps at SS in func (``banks[6]`` syndrome memory
  ``rdata_out[24]`` to ``sched.dispatch.entry_nonzero[34]``), +65.6 ps at SS
  in shift; hold +4.7 ps at FF in both modes (a scan input,
  ``ingress.buffer[699]`` SI); 79,244 timed endpoints.
- electrical: 0 pins over the slew or load limit at any corner; worst slew
  301.9 ps of 320 ps at SS (an SE pin), worst load 20.06 fF of 23.04 fF.
- clocks: clock-pin slew 43.7 ps at TT (limit 60), port skew 29.9 ps at SS
  on ``clk`` (limit 50), 18,077 clock pins in each mode.
- ir: 1.46% on VDD (9.22 mV at ``banks[2]``), 1.32% on VSS; power 181.9 mW
  at SS, 127.6 mW of it in the memories' models and assumptions.
- drc, lvs, routing: pass; 0 router violations. 153,090 placed cells,
  20,651 um2 of cells, 53.26% of the core; 1.58 m of wire.

The project's checks in the make of step 4: ``check-layout`` passes (53.26%
placed with taps and repairs, SLVT 16,107 of 153,090 logic cells, 10.5%; 8
chains of 2,254 or 2,255 flops, 2 lockup latches); ``scan-shift`` passes
(8 chains, 18,039 flops, shifted on the final netlist); ``xprop`` passes;
``views`` wrote every view and its load checks passed. ``correlate``
fails on the RC criterion (next section; the same figures as the run beside
the flow, since it reads the same databases) and passes on the stage
margins:

.. code-block:: text

    correlate_stages: place 1000 endpoints, margin mean   +31.0 ps, worst  +239.3 ps, 0 over +15 ps with the stage margin of 256 ps
    correlate_stages: cts   1000 endpoints, margin mean    +7.0 ps, worst   +80.3 ps, 0 over +15 ps with the stage margin of 85 ps
    correlate_stages: grt   1000 endpoints, margin mean   -13.3 ps, worst   +18.4 ps, 0 over +15 ps with the stage margin of 58 ps
    stage margins: PASS

The layout picture ``runs/routed.png`` is this run's final database.

Stopped first
-------------

The first stop came because what was left would not have ended in the time
available: an ECO routing attempt takes about 65 minutes in this run, and
the sign-off command about an hour after the final database. The stages
that had finished stayed in the run's build folder.

After the stop, ``ingress.queue_data[112]`` joined ``flow/eco_access.txt``
(commit 0075697), so the ECO takes the wires off its nets and the first ECO
routing attempt routes them from scratch, as for the cells that signoff-2
and signoff-4 named the same way. ``make eco-repair`` at d6390dc on the
run's build folder then kept every earlier stage (same contents) and reran
the extraction and the ECO (03:30 to 03:42 UTC): the same repair (46
buffers for 36 slew misses, 5 hold buffers) and 356 nets to route, 4 more
than before, the listed cell's nets among them.

RC correlation on this run
==========================

``scripts/correlate_rc.tcl`` compares the global-route database with the
routed database before the ECO and its extraction, which are final once
detailed routing and fill have run, so it was run beside the flow as soon as
they were written (02:03 UTC, the run's databases, its own output folder);
``make correlate`` in step 4 read the same files and gave the same figures:

.. code-block:: text

    correlate_rc: 1000 paths compared, mean difference 1.72% (signed +1.61%), 1 more than 20 ps optimistic
    correlate_rc:   data[2].port.ram_addr[3]$_DFFE_PP_/D   extracted 809.8 ps, global route 785.2 ps, optimistic 24.6 ps
    correlate_rc:   egress.fifo[720]$_DFF_P_/D             extracted 831.9 ps, global route 819.6 ps, optimistic 12.3 ps
    rc correlation: FAIL mean 1.72% worst optimistic 24.6 ps

The factors took the count of paths more than 20 ps optimistic from 120
(signoff-4 to -6, worst 54.7 ps) to 1, and the mean from 1.83% to 1.72%,
but the criterion (no path over 20 ps) still fails, by one path. The
timing reports of that path in both databases (a scratch session each, SS,
functional constraints) put most of the difference on one net: the output
of ``_232480_``, an ``OR3x1`` with one load, reads 16.1 fF extracted
against 11.8 fF at global route, and its stage (cell and wire) takes
150.6 ps extracted against 121.1 ps (+29.5 ps); its slower edge (251 against
183 ps) adds 6.2 ps to the next cell. The long net after it, driven by the
repeater ``wire915`` (``BUFx4f``), reads the other way (16.0 fF extracted,
21.1 fF at global route, -6.3 ps), and the other stages read 0 to 2 ps
faster extracted.
It is the kind of net that rc-calibration-3 found behind the optimism of
signoff-3: an x1 driver whose extracted load exceeds the estimate (here by
36%), which a factor per layer cannot follow net by net. That net's length
and layers were not read here. The path itself has 54.3 ps of extracted slack. On the same path the
clock tree reads about 22 ps slower at global route than extracted (launch
clock pin 379.3 against 356.8 ps), so the M5 factor in the clock estimate
now errs on the pessimistic side; it does not enter this criterion, which
measures the data path from the launching clock pin.

The measure that remains is the second one named in rc-calibration-3: keep
x1 drivers off long nets at global route (a drive or wire-length rule on
the repair there). It needs a full run. To size it, the wire capacitance of
every signal net driven by an x1 cell was read from both databases (scratch
sessions, ``report_net`` at SS): 83,432 such nets; at global route 4,942 of
them carry more than 5 fF of wire, 1,531 more than 10 fF and 506 more than
15 fF. Of the 1,985 whose extracted wire exceeds 8 fF, the median reads
0.96 times its global-route estimate, so the factors hold on average, but
28 read more than 1.2 times, up to 1.44 (``_059328_``: 15.1 fF at global
route, 21.8 fF extracted); the path's net ``_066090_`` reads 11.4 against
15.7 fF (1.37). A drive of x2 or more on the long nets at global route would
halve the delay that such a miss costs.

The measure, judged on this run's databases
-------------------------------------------

Commit f8e2ddc adds that measure to global route (``flow/weak_drivers.tcl``,
sourced by ``flow/grt.tcl`` after the slew and load repair): each signal net
whose driver has a drive of x1 or less and whose estimated wire exceeds
``PD_GRT_WEAK_WIRE_FF`` (8 fF at SS) gets the next larger drive of the same
function, threshold voltage and pins, where one is allowed; the cells are
then legalized, the changed nets routed again globally, and the timing
repair follows. Before the full run, the same swap was judged on this run's
own databases (scratch sessions, 04:05 to 04:40 UTC on 27 December): in the
global-route database it found 2,427 such nets and swapped 1,200 drivers
(325 ``AND4x1``, 282 ``AO21x1``, 214 ``INVx1``, 119 ``OR3x1``, 73
``NAND2x1``, 72 ``AND3x1``, 57 ``OR4x1``, 36 ``NOR2x1`` and 22 others, each
to its x2); the other 1,227 have no larger allowed drive (the scan flops,
whose ``SDFHx2`` is barred, and cells such as ``AOI21x1`` and ``OAI22x1``).
The swapped nets were routed again globally in that database, the same
1,200 swaps were made by name in the routed database, whose extraction was
kept, and ``scripts/correlate_rc.tcl`` compared the two:

.. code-block:: text

    correlate_rc: 1000 paths compared, mean difference 1.51% (signed +1.41%), 0 more than 20 ps optimistic
    rc correlation: PASS mean 1.51% worst optimistic 10.3 ps

The first try of this comparison swapped the cells without routing the
changed nets again, and some of them then lost their global-route estimate
(the output of ``_200250_`` read 0.5 fF at global route against 6.4 fF
extracted), which made 6 paths read 25 ps optimistic; that result measured
the scratch set-up, not the measure, and the flow routes the changed nets
again. The judgement keeps this run's detailed routes, which the new
netlist changes; only the full run counts. That run, signoff-8, began on
27 December from global route on a copy of this run's earlier stages; its
first global route stopped at the timing repair after the swaps (EST-0104,
inconsistent parasitics state: the estimator keeps the swapped cells' nets
in a list that only an estimate from placement empties), and commit 31de38e
adds that estimate.

Memory of the detailed router
=============================

The detailed router's resident memory, read from signoff-4's ``route.log``
(its progress lines and DRT-0267 lines) and compared with the router's
public source (``FlexDR``; the installed OpenROAD prints version 26Q2 and
ships no source, so the source read may differ from the build): the 0th
iteration cuts the block into 99 x 50 clips of 7 x 7 global-route cells
(4,950 clips), takes them in four checkerboard colours of 1,225 to 1,250,
and routes each colour in batches of at most 1,024 clips. A finished clip's
data stays in memory until its batch ends. The router's memory grew from
4.4 GB to 37.6 GB over the first 20% of the iteration, about 34 MB for each
finished clip, and the violation counts of the progress lines change at
20.7%, 25.3%, 45.9% and 50.5%, where batches of 1,024 and of 201 or 226
clips end by that arithmetic. Each clip reads its design with a border of
2 um, so a clip of 4 um reads 8 x 8 um; 1,024 such windows cover about
65,000 um2, 83% of the die. The batch size is a constant in the router's
source, not an option of ``detailed_route``, and the thread count does not
enter it (route-2: 8 and 14 threads peaked within 4 GB of each other).

Not established: what makes up the 34 MB a clip (the router's region query holds
5.78 million V1 shapes against 3.05 million on M1 and 0.2 million on M2,
and the power grid's via arrays between the M1 and M2 rails are the likely
source of most of them; that was not counted), and whether the rise from 38 to 47.7 GB
after the first batch is live data or allocator fragmentation. The ECO's
routing grows the same way (40 to 46 MB a clip) and visits every clip in its
0th iteration (24 minutes in signoff-5), though only the nets that the ECO
changed lack wires. Measures that stay within the installed tools: fewer V1
vias in the M1 and M2 rails (a cut pitch on that connection, which moves
the grid and so the IR drop), or a memory allocator that returns freed
memory (``MALLOC_ARENA_MAX``, jemalloc), which can only trim the part after
the first batch. Neither was run.
