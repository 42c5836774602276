==========================================================
signoff-7: make signoff from a clean checkout, new factors
==========================================================

``make -j6 signoff SIGNOFF_FLAGS="--record --release"`` ran once in a fresh
clone of commit 987dfc1, with ``build`` linked to an empty folder under
``/var/cache``, from 22:29 UTC, and was stopped at 03:22 UTC during the ECO's routing, so
it has **no sign-off verdict**. Every stage that it finished ran from the
committed files.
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

Not reached
===========

The threshold-voltage ECO, the final database and GDS, the views, the
sign-off command and the project's own checks (check-layout, scan-shift,
xprop, stage margins) did not run on this netlist. The run was stopped
because what was left would not have ended in the time available: in this
run an ECO routing attempt takes about 65 minutes, and the sign-off command
about an hour after the final database. The stages that finished are kept
in the run's build folder, and since each stage reruns only when the content
of its inputs changes, a ``make signoff`` on the same folder from the next
commit resumes at the ECO (whose inputs now include the cell named below)
instead of starting again. That resumed run will be a run from an empty
folder interrupted once, and its record will say so.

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
they were written (02:03 UTC, the run's databases, its own output folder;
``make correlate`` reads the same files, but the run was stopped before
it):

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
15.7 fF (1.37). A drive of x2 or more on the nets over 10 fF at global
route would halve the delay that such a miss costs; none of this has run.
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
