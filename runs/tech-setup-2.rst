==================================================================
tech-setup-2: the kit's RC in the set-up, the block's factors apart
==================================================================

Until commit 6a15686, ``scripts/tech_setup.py`` multiplied the kit's
per-layer capacitance by factors fitted to this block's own extracted
layouts (runs rc-calibration-2 to rc-calibration-4): M2 by 0.93 and M3 by
0.94, lighter than the kit, and M4 to M7 by 1.18 to 1.416. Its clock-wire
estimate took M5 with that factor (0.0193 kohm/um, 0.2059 fF/um) in place
of the kit's clock figure (0.0514 kohm/um, 0.1445 fF/um). A set-up that the
next ASAP7 blocks take unchanged must hold only the kit's figures or
tighter ones, and nothing fitted to one block.

Change
======

* ``scripts/tech_setup.py`` writes the kit's ``set_layer_rc`` and
  ``set_wire_rc`` figures unchanged into ``rc.tcl``, and the same figures
  into ``tech.tcl`` as ``::tech::layer_rc`` and ``::tech::wire_rc``.
* ``flow/rc_calibration.tcl`` holds this block's factors and the clock-wire
  choice. Every stage (placement, clock tree, global route, fill, both ECOs)
  and the three correlation scripts source it after ``rc.tcl``. Make counts
  it among the inputs of placement and of every timing stage.

Check against the kit
=====================

The set-up that make wrote into ``build/tech`` for run signoff-11 was
compared with the kit's ``setRC.tcl``, figure by figure (a short Python
comparison of the parsed commands)::

    M1           set-up (0.0704175, 1e-10) kit (0.0704175, 1e-10) equal
    M2           set-up (0.0462311, 0.184542) kit (0.0462311, 0.184542) equal
    M3           set-up (0.0363251, 0.153955) kit (0.0363251, 0.153955) equal
    M4           set-up (0.0203083, 0.189434) kit (0.0203083, 0.189434) equal
    M5           set-up (0.0193005, 0.171593) kit (0.0193005, 0.171593) equal
    M6           set-up (0.0118619, 0.176146) kit (0.0118619, 0.176146) equal
    M7           set-up (0.0125311, 0.14703) kit (0.0125311, 0.14703) equal
    M8           set-up (0.00844656, None) not in setRC.tcl
    M9           set-up (0.00889465, None) not in setRC.tcl
    V1 ... V8    equal (8 of 8)
    wire -clock  set-up (0.0513971, 0.144549) kit (0.0513971, 0.144549) equal
    wire -signal set-up (0.0323151, 0.173323) kit (0.0323151, 0.173323) equal

M8 and M9 have no figure in ``setRC.tcl``. The set-up takes their
resistance from the kit's extraction rules (``rcx_patterns.rules``), as
before, and gives them no capacitance, since they carry no signal.

Same estimates in the block's stages
====================================

The stages must see the same figures as before, so that the change moves
nothing in this block's layout. ``rc.tcl`` and ``flow/rc_calibration.tcl``
were sourced in ``tclsh`` with ``set_layer_rc`` and ``set_wire_rc`` replaced
by procedures that print their arguments, and the last setting of each
layer, via and wire kind was compared with the ``rc.tcl`` that the script of
commit a678940 writes from the same kit: 19 of 19 settings identical, with
every figure printed to six significant digits as before. The other
settings of ``tech.tcl`` are unchanged. The layout of run signoff-11
therefore differs from signoff-9's only through the RTL of commit 6a15686.

Not checked
===========

The names of the block in the set-up were not searched again (run
tech-setup did that for the earlier script); the change removes figures and
adds none. Whether the factors suit another block is for that block's own
correlation.
