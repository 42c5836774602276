=======================
ASAP7 technology set-up
=======================

The technology set-up holds what every ASAP7 block of the project takes from
the kit: the routing layers and their tracks, the placement site and grid, the
lists of cells that the flow may use, the SLVT cap and the per-layer RC of
placement and global routing. ``scripts/tech_setup.py`` makes it from the
installed kit at build time and writes it into ``build/tech``. It only narrows
what the kit offers and holds nothing of one block, so the next ASAP7 blocks
take it unchanged. Run tech-setup shows this for the current script
(``runs/tech-setup.rst``).


Making the set-up
=================

You make the set-up with ``make tech``. Synthesis and the floorplan depend on
it, so every build makes it first. The rule in ``flow/synth.mk`` runs::

    python3 scripts/tech_setup.py --platform $(FLOW_HOME)/platforms/asap7 --out build/tech

The kit is the ASAP7 platform of the installed OpenROAD-flow-scripts, found
through ``FLOW_HOME`` (``/opt/orfs/flow`` by default). Make hashes the script,
the kit files that it reads and the Python version into
``build/tech/inputs.sha256``, and runs the script again only when that list
changes, never on a file date alone. The script writes ``tech.json`` last,
because make takes it as the target of the set-up.

The script prints each step as it runs (lines that begin with
``tech_setup:``) and ends with a short digest of the set-up. It stops with an
error when the kit does not hold what it expects, for example a missing file,
a layer without tracks or RC, a flop type with no scan twin, or a fill cell
that is not a spacer.

What it reads
-------------

.. list-table::
   :header-rows: 1

   * - Kit file (under ``platforms/asap7``)
     - What is taken from it
   * - ``lef/asap7_tech_1x_201209.lef``
     - routing layers with their direction and pitch, manufacturing grid
   * - ``lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef``
     - core site ``asap7sc7p5t`` and its size, class of every cell (tap cells,
       spacers)
   * - ``lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_SS_*``
     - cell names, pin directions and functions, flop and latch groups, the
       clock-gate attribute
   * - the same Liberty files at TT and FF
     - checked to exist and listed for the stages that time at those corners
   * - ``config.mk``
     - the kit's dont-use patterns (``DONT_USE_CELLS``) and fill cells
       (``FILL_CELLS_T``)
   * - ``openRoad/make_tracks.tcl``
     - the ``make_tracks`` commands of M1 to M9
   * - ``openRoad/tapcell.tcl``
     - the tap distance
   * - ``setRC.tcl``
     - layer RC of M1 to M7, via resistance of V1 to V8, the averaged wire RC
       for signals and clocks
   * - ``rcx_patterns.rules``
     - resistance of M8 and M9 (first entry of each layer's ``RESOVER``
       table), which ``setRC.tcl`` does not give

What it writes
--------------

.. list-table::
   :header-rows: 1

   * - File in ``build/tech``
     - Contents
     - Read by
   * - ``tech.tcl``
     - the set-up as variables of the Tcl namespace ``::tech``
     - every OpenROAD stage, the synthesis reports, ``scripts/check_floorplan.tcl``
       and the correlation scripts
   * - ``rc.tcl``
     - ``set_layer_rc`` and ``set_wire_rc`` commands
     - placement, clock tree, routing, ECO and the correlation scripts
   * - ``tracks.tcl``
     - the kit's ``make_tracks`` commands for M1 to M9
     - floorplan
   * - ``tech.mk``
     - ``TECH_SITE``, the routing layer limits, ``TECH_SLVT_CAP``,
       ``TECH_DONT_USE`` and ``TECH_CLOCK_BUFFERS_<Vt>`` as make variables
     - synthesis (``DONT_USE_CELLS``)
   * - ``tech.json``
     - everything above, with the paths of the kit files
     - make, as the target
   * - ``inputs.sha256``
     - hashes of the script and the kit files, written by make
     - make

Every written file begins with a comment that names ``scripts/tech_setup.py``
as its generator, except ``tech.json`` and make's ``inputs.sha256``.


Contents
========

Layers, site and grid
---------------------

Signals route on M1 to M7, and M8 and M9 carry power only. The script requires
the two power layers to lie directly above the signal layers. The set-up
gives M2 to M7 as the routing range of signals (``min_routing_layer``,
``max_routing_layer``) and M4 as the lowest layer of clock nets
(``min_clock_routing_layer``).

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Pitch (um)
     - Use
   * - M1
     - vertical
     - 0.036
     - signal, cell pins
   * - M2
     - horizontal
     - 0.045 (seven tracks in each 0.270 um row)
     - signal
   * - M3
     - vertical
     - 0.036
     - signal
   * - M4
     - horizontal
     - 0.048
     - signal, clock
   * - M5
     - vertical
     - 0.048
     - signal, clock
   * - M6
     - horizontal
     - 0.064
     - signal, clock
   * - M7
     - vertical
     - 0.064
     - signal, clock
   * - M8
     - horizontal
     - 0.080
     - power
   * - M9
     - vertical
     - 0.080
     - power

The tracks are the kit's own, copied line by line into ``tracks.tcl``. The
placement site is ``asap7sc7p5t``, 0.054 x 0.270 um, and the manufacturing
grid is 0.001 um.

Cell lists
----------

Cells are read from the slow-corner Liberty of each threshold voltage. Each
list is given per Vt in ``tech.tcl``, for example ``$::tech::usable(SLVT)``.

.. list-table::
   :header-rows: 1

   * - List
     - Cells in each Vt
     - Rule
   * - ``vt``
     - 202
     - every cell of the five Liberty families
   * - ``dont_use``
     - 89 (267 in all)
     - the kit's patterns (``*x1p*_ASAP7*``, ``*xp*_ASAP7*``, ``SDF*``,
       ``ICG*``), plain flops without a scan twin (``DFFHQx4``, ``DFFLQx4``)
       and every latch (``DHLx1`` to ``DHLx3``, ``DLLx1`` to ``DLLx3``)
   * - ``usable``
     - 113
     - every cell not in ``dont_use``
   * - ``scan_twins``
     - 6 pairs
     - ``DFFHQNx1`` to ``x3`` with ``SDFHx1`` to ``x3``, ``DFFLQNx1`` to ``x3``
       with ``SDFLx1`` to ``x3``
   * - ``lockup_latch``
     - ``DLLx1``
     - the latch that is transparent while its clock is low
   * - ``clock_gates``
     - 10
     - ``ICG`` cells, by their Liberty attribute
   * - ``clock_buffers``
     - 12
     - ``BUF`` cells outside ``dont_use``
   * - ``clock_inverters``
     - 10
     - ``CKINVDC`` cells outside ``dont_use``
   * - ``tap_cell``
     - ``TAPCELL_ASAP7_75t``
     - one a Vt, placed every 25 um (``tap_distance``)
   * - ``fill_cells``
     - 7
     - ``FILLERxp5``, ``FILLER``, ``DECAPx1``, ``x2``, ``x4``, ``x6``,
       ``x10``
   * - ``tie_high``, ``tie_low``
     - ``TIEHIx1`` (pin H), ``TIELOx1`` (pin L)
     - the cells whose output is a constant

A scan twin is paired by drive strength and by function. With ``SE`` low the
scan flop must behave as the plain flop for every value of ``D`` and ``SI``,
and with ``SE`` high it must load ``SI``. ``DFFASRHQNx1`` has no twin either,
but it stays usable, because its asynchronous set and clear serve the reset
synchronizers.

The dont-use list keeps cells out of synthesis and of every repair step. A
cell that the RTL or a stage places by name is still used: the clock-gate
wrapper instantiates ``ICGx1``, the scan stage swaps flops to their twins
(``SDFH``), and it places ``DLLx1`` as the lockup latch.

SLVT cap
--------

At most 35% of the logic cells may be SLVT (``slvt_cap``, 0.35). The set-up
carries only the number. The synthesis report of a block warns above the cap,
and ``scripts/check_floorplan.tcl`` (``make check-layout``) fails above it on
the final layout.

Per-layer RC
------------

``rc.tcl`` sets the resistance and capacitance of each layer for the wire
estimates of placement and global routing, with the kit's figures unchanged.
The units are those of the kit's Liberty, kohm/um and fF/um, and via
resistance is in kohm. ``tech.tcl`` holds the same figures in
``::tech::layer_rc`` and ``::tech::wire_rc``, so that a block can derive its own
calibration from them.

.. list-table::
   :header-rows: 1

   * - Layer
     - R (kohm/um)
     - C (fF/um)
     - Source
   * - M1
     - 0.0704175
     - 1e-10
     - ``setRC.tcl``
   * - M2
     - 0.0462311
     - 0.184542
     - ``setRC.tcl``
   * - M3
     - 0.0363251
     - 0.153955
     - ``setRC.tcl``
   * - M4
     - 0.0203083
     - 0.189434
     - ``setRC.tcl``
   * - M5
     - 0.0193005
     - 0.171593
     - ``setRC.tcl``
   * - M6
     - 0.0118619
     - 0.176146
     - ``setRC.tcl``
   * - M7
     - 0.0125311
     - 0.147030
     - ``setRC.tcl``
   * - M8
     - 0.00844656
     - not set
     - ``rcx_patterns.rules``
   * - M9
     - 0.00889465
     - not set
     - ``rcx_patterns.rules``

The kit sets the capacitance of M1 to 1e-10, a minute positive value in place
of a negative fit, so M1 adds no load to the estimates. M8 and M9 carry no
signal and get a resistance only, from the extraction rules, because the kit
gives them none. The via resistances are the kit's (0.0172 for V1 to V3,
0.0118 for V4 and V5, 0.0082 for V6 and V7, 0.0063 for V8). The wire
estimates are the kit's: 0.0323151 kohm/um and 0.173323 fF/um for signals,
0.0513971 kohm/um and 0.144549 fF/um for clocks.

A calibration against extraction belongs to the block whose layouts it was
fitted to, and that block's correlation checks it. A block sources its own
calibration after ``rc.tcl``. This block keeps its factors in
``flow/rc_calibration.tcl``, derived from its own correlation runs
(``runs/rc-calibration-2.rst`` to ``runs/rc-calibration-4.rst``). A new block starts from the kit's figures and
fits its own factors from its first routed and extracted run.

Corners
-------

``lib_files`` lists the Liberty files of each corner and Vt under the kit's
corner names.

.. list-table::
   :header-rows: 1

   * - Key
     - Kit corner
     - Used for
   * - ``WC_LVT``, ``WC_RVT``, ``WC_SLVT``
     - SS
     - the slow corner of every stage and of the timing models
   * - ``TC_LVT``, ``TC_RVT``, ``TC_SLVT``
     - TT
     - listed, not read by this block's stages
   * - ``BC_LVT``, ``BC_RVT``, ``BC_SLVT``
     - FF
     - the fast corner of every stage and of the timing models


Using the set-up in a block
===========================

A block takes ``scripts/tech_setup.py`` unchanged together with its make
rule, the ``TECH_INPUTS`` list and the two rules for ``inputs.sha256`` and
``tech.json`` in ``flow/synth.mk``. It then points its stages at the output.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``FLOW_HOME``
     - ``/opt/orfs/flow``
     - installed flow, whose ``platforms/asap7`` is the kit
   * - ``TECH_DIR``
     - ``build/tech``
     - output folder, for the rule and for synthesis
   * - ``PD_TECH``
     - ``build/tech``
     - the same folder, exported to the OpenROAD stages

A stage reads the set-up as below, and then finds every cell and layer through
``::tech`` rather than by name::

    source $::env(PD_TECH)/tech.tcl
    read_lef $::tech::tech_lef
    foreach vt {LVT RVT SLVT} {
      read_lef $::tech::cell_lef($vt)
    }
    source $::env(PD_TECH)/rc.tcl
    source flow/rc_calibration.tcl
    set_dont_use $::tech::dont_use

Synthesis takes the dont-use list from ``tech.mk``, and the floorplan sources
``tracks.tcl`` after it has made the rows on ``$::tech::site``.


What it does not hold
=====================

Everything that belongs to one block stays in that block's own files, so you
must never add it to the set-up.

.. list-table::
   :header-rows: 1

   * - Item
     - Where this block keeps it
   * - outline, utilization, aspect ratio
     - ``flow/pd.mk``, ``flow/floorplan.tcl``
   * - macros, their LEF and Liberty, placement and orientation
     - ``SYNTH_MACROS`` in ``flow/synth.mk``, ``PD_MACROS`` in ``flow/pd.mk``,
       ``flow/macros.tcl``
   * - pins and their sides and layers
     - ``flow/pins.tcl``
   * - power grid and supply pins
     - ``flow/pdn.tcl``
   * - clocks, port budgets and modes
     - ``constraints/``
   * - clock-tree buffers and clustering
     - ``flow/cts.tcl``, ``flow/pd.mk``
   * - layer range of each stage, routing reserves, scan chain count
     - ``flow/pd.mk``
   * - calibration of the per-layer RC against extraction
     - ``flow/rc_calibration.tcl``

The memory macros are not part of the set-up. A block names its macros in its
own make files and reads their LEF and Liberty from the kit itself. The layer
range that a block routes on must stay within the set-up's signal layers,
which ``scripts/check_floorplan.tcl`` checks against ``max_routing_layer``.
