==================================================
views-2: hand-off views of the signoff-3 layout
==================================================

``make views`` ran on the final database of run signoff-3 (commit 387fbda,
``build/scd/final.odb``, ``final.v``, ``final.spef`` and ``final.gds``),
built by ``make gds`` in the same build folder, beside the sign-off
command's partial run. The stage took 17 minutes (10:01 to 10:18) with the
sessions of ``flow/views.mk`` on 8 threads. This database is the best routed
one of the project but is not signed off: its setup misses by 5.3 ps at SS
and 11 pins exceed the slew limit at SS (runs/signoff-3.rst).

Read-back checks
================

Every check of the stage passed::

  views_check_lef: scd.lef read, macro scd 395.280 x 198.720 um, 373 pins
  views_check_lef: abstract read, pins and cover as in the database
  views_check_sdc: read build/scd/views/scd_func.sdc
  views_check_sdc: 2 clocks, 199 inputs and 172 outputs
  views_check_lib: 6 models of mode func read
  views_check_lib: 6 models of mode shift read
  views_check_gds: layout read, top cell scd within the outline

The stand-alone SDC counts ``clk`` from
``ingress.queue_data[28]$_DFFE_PP_/CLK`` in ``func`` and
``sched.flipq.gen_macro[4].queue.storage[6][13]$_DFFE_PP_/CLK`` in
``shift``, and ``pclk`` from ``apb.core_sync.q[2]$_DFF_P_/CLK``, the
registers whose arrival lies nearest the mean on this database.

Models against flat timing
==========================

Setup and hold slack (ps) of one ingress input, one egress output and one
APB input, with each late and early model against flat timing of the block
under the same constraints, tolerance 5 ps:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - ``ing_data[52]`` setup, hold
     - ``egr_data[1]`` setup, hold
     - ``paddr[7]`` setup, hold
     - difference
   * - func
     - SS
     - 76.58, 163.93
     - 241.27, 255.91
     - 5480.84, 149.05
     - 0.00
   * - func
     - TT
     - 164.08, 105.16
     - 315.57, 186.52
     - 5634.81, 101.68
     - 0.00
   * - func
     - FF
     - 209.43, 64.47
     - 357.48, 144.07
     - 5720.24, 71.66
     - 0.00
   * - shift
     - SS
     - 9072.32, 167.22
     - 9245.52, 252.62
     - 5480.84, 149.05
     - 0.00
   * - shift
     - TT
     - 9160.19, 108.38
     - 9319.45, 183.31
     - 5634.81, 101.68
     - 0.00
   * - shift
     - FF
     - 9205.65, 67.67
     - 9361.26, 140.87
     - 5720.24, 71.66
     - 0.00

Pin order
=========

The stage wrote the pin order of this database into the views and reported
that ``doc/pin_order.rst`` (from signoff-1) differs from it. ``make
pin-order PIN_ORDER_SOURCE="run signoff-3 on commit 387fbda"`` then wrote
``doc/pin_order.rst`` again: the 371 signal pins are unchanged, and the
supply pins are now the 2 um M9 straps of the new grid at a 6.48 um pitch
(60 for VDD, 61 for VSS) in place of signoff-1's 18 a net.
