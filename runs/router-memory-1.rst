================================================================
router-memory-1: the ECO's routing under jemalloc (signoff-8)
================================================================

The ECO's routing of signoff-8 (``flow/eco_route.tcl`` at 12 threads on
``5_3_eco_repair.odb``) was run a second time on the same database, beside
nothing else, with jemalloc in place of the C library's allocator
(``LD_PRELOAD`` of the Debian package libjemalloc2's
``libjemalloc.so.2``, ``MALLOC_CONF`` =
``background_thread:true,dirty_decay_ms:1000,muzzy_decay_ms:0``), its
outputs in a scratch folder, 27 December 13:49 to 14:40 UTC. Resident and
swapped memory of the process were sampled once a minute in both runs.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-8 (C library)
     - jemalloc
   * - violations after iterations 0 to 6
     - 8,238, 952, 336, 27, 1, 1, 0
     - the same
   * - vias, written database
     - 1,837,604
     - the same; ``5_3_eco.odb`` byte-identical (same SHA-256)
   * - iteration 0
     - 27.4 min
     - 18.7 min
   * - detailed routing in all
     - 59.3 min
     - 40.6 min
   * - memory between iterations
     - 43 to 44.5 GB
     - 2.6 to 2.7 GB
   * - router's own peak (DRT-0267)
     - 47.7 GB
     - 47.1 GB
   * - largest sample, resident / swapped
     - 47.5 GB / 6.5 GB
     - 45.3 GB / 3.4 GB

Reading: with the C library's allocator the process stays near the
machine's 47 GB from the first batch of clips on and pages to swap. With
jemalloc the resident memory falls to 4 to 12 GB at the end of each batch
of clips and rises again to 37 to 45 GB over the next, so the rise after
the first batch (the part that ``runs/signoff-7.rst`` could not tell apart
from fragmentation) was memory freed but held by the allocator. The peak
within one batch, about 45 GB, is live data of the router's batch of up to
1,024 clips, and jemalloc does not change it.

The main detailed route (``flow/route.tcl`` at 12 threads on signoff-8's
``5_1_grt.odb``) was then started the same way, outputs in a scratch
folder, 14:42 UTC, and stopped at 15:07, early in its iteration 1, for lack
of time: its iteration 0 gave the same progress lines as signoff-8's (to
52,492 violations) in 18.8 minutes against 30.4, and held 3.4 GB at its end
against 45.0 GB; the router's own peak read 47.8 GB against 47.7 GB, and
the largest sample 44.4 GB resident with under 1 GB swapped. Whether it
writes the same database was not measured.

Decision: the ECO's routing runs under jemalloc from this record on
(``flow/pd.mk``, ``PD_ECO_ROUTE_MALLOC``); its stamp does not change, since
the database that it writes is the same. The main detailed route stays on
the C library's allocator until a full run of it under jemalloc has been
compared, and the peak per batch stays near the machine's memory in both.
