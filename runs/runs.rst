====
Runs
====

Every run of the flow that decided something. Timing is at the SS corner with
OCV, uncertainty and scan flops in, from placement parasitics. Area is the
placed standard-cell and macro area with its utilization of the core.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - synth-1
     - 2b8126b
     - synthesis
     - -204.3
     - -129.2
     - -14.0
     - not run
     - not run
     - 17,190 cells
   * - place-1
     - 2b8126b
     - detailed placement
     - -348.3
     - -477.5
     - not run
     - not run
     - not run
     - 39,172 (54%)
   * - place-1r
     - 2b8126b
     - detailed placement
     - -201.5
     - -266.4
     - not run
     - not run
     - not run
     - 39,151 (54%)

Records: `place-1 <place-1.rst>`_.
