===============================================
tech-setup: the technology set-up from the kit
===============================================

The technology set-up in ``build/tech`` is handed to the next ASAP7 blocks,
which take it unchanged, so it must hold nothing of ``scd``. This run made the
set-up again from the kit alone and compared it with the set-up that the
flow had written into ``build/tech`` for run signoff-3. The checkout was at
commit 7c01055, where ``scripts/tech_setup.py`` carries the capacitance
factors of run rc-calibration-2 (commit ad87418). An earlier version of this
record (commit b8dd17c) did the same for the set-up of signoff-1, whose
factors were all 1.00, with the same result. No RTL, constraint, flow script or setting of the repository
was read.

Generation
==========

The script ran in an empty scratch folder outside the checkout and outside
``build/`` (``$SCRATCH``, with the checkout at ``$REPO``), with the kit as
its only input, under ``strace`` to list the files that it opened::

    $ cd $SCRATCH && ls -A out | wc -l
    0
    $ strace -f -qq -e trace=openat,open -o opens.txt \
        python3 $REPO/scripts/tech_setup.py --platform /opt/orfs/flow/platforms/asap7 --out $SCRATCH/out
    tech_setup: reading the kit in /opt/orfs/flow/platforms/asap7
    tech_setup: site asap7sc7p5t 0.054 x 0.27 um, grid 0.001 um
    tech_setup: LVT: 202 cells in Liberty, 212 in LEF
    tech_setup: scan twins: 18, flops without a twin: DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L ...
    tech_setup: dont-use: 267 cells from the kit's patterns *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*, ...
    tech_setup: wrote .../out/tech.json tech.tcl tech.mk tracks.tcl rc.tcl (set-up 38faa86ddfc4f54c)

Apart from Python's own files, the script opened 24 files of the kit (the
technology LEF, the three cell LEFs, the 15 slow-corner Liberty files,
``config.mk``, ``make_tracks.tcl``, ``tapcell.tcl``, ``setRC.tcl`` and
``rcx_patterns.rules``), its five output files, and from the checkout only
``scripts/tech_setup.py`` and the listing of ``scripts/``, which Python reads
to import modules. The TT and FF Liberty files were only checked to exist.

``inputs.sha256`` is make's stamp, not the script's output. It was written by
the command of the make rule, over the script and the kit files of
``TECH_INPUTS`` in ``flow/synth.mk`` (``$KIT_FILES``)::

    $ { sha256sum scripts/tech_setup.py $KIT_FILES && python3 --version; } > $SCRATCH/out/inputs.sha256

Comparison
==========

::

    $ diff -r $SCRATCH/out build/tech; echo "diff exit $?"
    diff exit 0

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - against ``build/tech``
   * - ``tech.json``
     - 43,107
     - identical
   * - ``tech.tcl``
     - 34,073
     - identical
   * - ``tech.mk``
     - 6,698
     - identical
   * - ``tracks.tcl``
     - 1,222
     - identical
   * - ``rc.tcl``
     - 1,087
     - identical
   * - ``inputs.sha256``
     - 12,726
     - identical (89 lines, the script's digest f44d986a... in both)

Search for the block's names
============================

Every generated file was searched, without regard to case, for the names of
the block's module and instances, its macros, three of its ports and its die
size::

    $ tr '\n' ' ' < names.txt
    scd synbank banks sched fakeram7_256x256 fakeregfile_64x64 ing_data egr_ready paddr 395.28 198.72
    $ grep -i -n -F -f names.txt $SCRATCH/out/*
    $ echo $?
    1

.. list-table::
   :header-rows: 1

   * - name
     - hits in the six files
   * - ``scd``, ``synbank``, ``banks``, ``sched``
     - 0
   * - ``fakeram7_256x256``, ``fakeregfile_64x64``
     - 0
   * - ``ing_data``, ``egr_ready``, ``paddr``
     - 0
   * - ``395.28``, ``198.72``
     - 0

A wider search, for ``fakeram``, ``fakeregfile``, the other units
(``ingress``, ``egress``, ``colsyn``, ``xbar``, ``slice``, ``flipq``,
``dataport``, ``apb``), every other port name and the core size (390.96,
194.4), also found nothing. No kit-wide cell list names the two
macros, because the script reads only the standard-cell LEF and Liberty
(``asap7sc7p5t_*``). The flow reads the macros itself (``SYNTH_MACROS`` and
``PD_MACROS``). The kit's ``asap7sc7p5t_28_SRAM_1x_220121a.lef``, which make
hashes into the stamp, is a standard-cell file of the kit.

To show that the search finds a name where there is one, a copy of the output
with one line added to ``tech.tcl`` was searched the same way::

    $ sed -i 's/^namespace eval ::tech {$/&\n  variable die {395.28 198.72}/' control/tech.tcl
    $ grep -i -n -F -f names.txt control/*
    control/tech.tcl:4:  variable die {395.28 198.72}

Result
======

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - inputs from the repository
     - ``scripts/tech_setup.py`` only
   * - files generated from the kit against ``build/tech``
     - 6 of 6 identical
   * - names of the block in the set-up
     - none
   * - control with a planted name
     - found

Choices in the script that came from this block's requirements, the signal
layers M1 to M7 with M8 and M9 for power and the SLVT cap of 35%, are project
rules that the next blocks share, and the set-up carries them as such. The
capacitance factors of M2, M3, M6 and M7 (0.93, 0.94, 1.18, 1.18) are
figures measured on this block's routed layout (run rc-calibration-2); they
carry no name of the block, but a next block should check them with its own
correlation before it relies on them.

Not checked: the set-up was made once, with the kit as installed on this
machine. Another installation of the kit, or the copy under ``$PDK_ROOT``,
which the script does not read, was not compared.
