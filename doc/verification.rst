========================
Polmont-SCD verification
========================

The block is verified by a self-checking top-level testbench, unit benches of
the main blocks, and a few scripts for what the testbench cannot see. The
testbench is written from *Polmont-SCD specification* and *Polmont-SCD
interface*. It encodes random payload with the staircase code, adds errors,
and checks every payload word against the bit-exact reference model in
``tb/scd_model_pkg.sv``, the latency bound on every block of a continuous
run, the counters and the APB behaviour. The sign-off command runs it, and
the same runs also drive the coverage and mutant checks.

Testbench runs
==============

The runs are listed in ``tb/runs.txt`` and in ``design.json``. Each has a
watchdog, and all twelve together simulate in about 5 s.

The bench that the block is signed off with is that of ``tb/`` with
``eco/line_idle.patch`` applied, together with the RTL of the line-idle ECO
(see the specification). ``make bench`` and ``make signoff`` build the patched
copy in ``build/eco/src`` and run it from there. The patch adds the
``flush_stall`` test to the ``framing`` run, changes the bench's count of a
stopped line to the rule of the Flush section, and adds a stall case to the
ingress unit bench. The table describes the patched bench.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - Strong mode at an input BER of 1e-3 with a continuous line. Prints
       ``FIGURE block_cycles``, ``FIGURE latency_cycles`` and ``FIGURE slices``.
   * - ``weak``, ``mixed``
     - The other two rate modes with a continuous line.
   * - ``modes``
     - Mode changes in both directions and into mixed mode, with the latency
       bound on every block.
   * - ``high_ber``
     - An input BER above the full-rate point, throttling without loss, from
       a random power-up state.
   * - ``gaps`` (two seeds)
     - Random ``egr_ready`` and ingress gaps, a flush at the end of each
       burst, and a burst in which the egress holds the line back.
   * - ``framing``
     - Framing errors and the first block after each, then six bursts whose
       last block stops part way (test ``flush_stop``, also run alone): five
       whole strong blocks and 178 beats, flushed after 1,500 cycles without a
       word, then bursts of 2 to 5 whole blocks and 1 to 510 beats in each
       mode, with a sync glitch near the end of the cut block, a flush written
       while the cut block arrives, and the rest of the cut block after the
       flush. Every whole block must leave, STATUS bit 1 must fall, and the
       counters must show one framing error for a glitch and one for the rest
       of a cut block. Last, a flush written during an ingress stall (test
       ``flush_stall``, also run alone, with ``+credit_delay``): the sender
       answers each credit 13 cycles late, ``egr_ready`` is low until the
       ingress stops returning credits inside a block (block 54 at beat 20,
       the same for every seed tried), the line ends with that block, the
       flush is written, and ``egr_ready`` rises 1,000 cycles later. The stall
       lasts 1,124 cycles, and every block must leave whole with no framing
       error. On the frozen RTL the stalled block is abandoned and the run
       fails.
   * - ``core_reset``, ``apb_reset``, ``resets``
     - Each reset alone in mid-traffic and both together, at their minimum
       lengths, an access in the first cycle after each reset ends, and the
       sender's credits reset by ``rst_n``.
   * - ``registers``
     - Every register, access rules and the ``pslverr`` cases.

The bench has one more test, ``ber_sweep``, which runs a continuous strong
line of ``+blocks`` blocks at the input BER ``+ber`` and prints the credit
waits after the window has filled. It checks every word and counter as the
other runs do, and the latency bound only when the sender never waited.
``make ber-sweep`` builds the bench on its own and runs the test at 15 input
BERs from 1e-3 to 5e-3, 4,000 blocks each, to find where throttling starts
(run ber-sweep). It takes about 10 minutes to build and 2 minutes to run, so
it stays out of the twelve runs.

The ``line`` test sends a continuous line of 24 blocks of one mode
(``+mode=strong``, ``weak`` or ``mixed``) without errors and prints the
cycles between the first words of successive blocks. It checks the mean block
time from block 8 on against the decode budget, which is 512 cycles, or 660
cycles for strong and mixed mode with 2 slices. It also checks the latency
bound on every block and, where the budget is 512 cycles, that the sender never
waited for a credit. The ``weak`` and ``mixed`` runs check their block time
against the same budget.

Other slice counts
==================

You build and run the bench with another slice count with
``tb/run_slices.sh 2``. It runs the ``line`` test in the three modes and the
``modes`` run, or the runs given as further arguments
(``tb/run_slices.sh 2 "+test=workload +seed=1"``).
Verilator sets parameters of the top module only, and the bench must not
override the design's, so the script sets ``NUM_SLICES`` in a copy of
``rtl/scd.sv`` in its build folder. Every run must read the same count back
from CAP. ``SLICES_WORK`` sets the build folder, and ``SLICES_RTL`` names a
folder whose files replace the RTL and bench files of the same names. The
build takes 6 to 10 minutes and about 4.5 GB of memory, and each run about a
second.

With 2 slices the strong and mixed lines run at a block time of 640 cycles and
the weak line at 512 cycles. The strong and mixed lines still fail the latency
bound, at 3,978 cycles against 3,960, because the RTL does not contain the
first-beat rule of a 2-slice build (*Polmont-SCD specification*, section
*Two slices*).

Coverage
========

The sign-off command measures line and branch coverage of the RTL over all
runs. On the frozen RTL it reads 99.4% of lines (2,113 of 2,125) and 99.3%
of branches (1,193 of 1,201), against a bar of 90% each. CI runs it on every
change.

Two generated tables are left out of the count, ``scd_gf_cubic_roots`` and
``scd_gf_power254``. Each is a case statement of 512 entries, and random
error patterns reach only some of them. ``tb/unit/run_tables.sh`` instead
checks every entry of both tables and of the locator position table against a
search over the whole field, and it was seen to fail on a copy with two
entries changed.

Mutants
=======

The sign-off command draws 30 mutants over all modules and 20 more in control
logic. The bench catches 28 of the first 30 and 18 of the 20 in control
logic, against bars of 26 and 14 (runs signoff-12 and signoff-13, the same survivors). Four mutants survive. The
first three change no behaviour at the ports under stimulus that the
interface allows. The fourth changes only timing under errors, and no run of
the bench is long and noisy enough to show it:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - ``colsyn.busy`` resets to 1
     - The column engine makes one extra pass over data macro 0 into the
       syndrome rows of slot 0 after each reset. The pass ends 266 cycles
       after the reset, and slot 0 cannot be granted to a block before 528
       cycles, when a real pass rewrites the same rows.
   * - ``colsyn.eng_pass_slot`` loads every cycle
     - The destination slot changes only at a grant, and a grant never falls
       inside a pass, since passes take at most 266 cycles and grants come at
       least 512 cycles apart.
   * - ``apb.cfg_wdata`` loads every cycle
     - The core samples the request fields three core cycles after the request
       rises, and APB4 holds ``paddr``, ``pwrite`` and ``pwdata`` stable until
       ``pready``.
   * - ``sched.dispatch.in_nonzero`` of row 0 of each octet stuck at 1
     - Row 0 of every octet counts as a row with errors, so the dispatch's
       flight counts leave less room in the result queues. Every counter,
       STATUS bit and bench run is unchanged with 3 slices, and so are the
       2-slice line runs of ``make slices``. A strong line at an input BER
       of 1.44e-3 over 4,000 blocks shows it as 166 to 430 cycles of credit
       waits (none without it), but such a run takes about 65 s. A test for
       it is open.

Netlist checks
==============

The sign-off command also proves the layout netlist equivalent to the
synthesized one (``equiv``) and to the RTL (``rtl``), and runs every bench
run on both netlists from three random starts and from all ones
(``gatesim``). All three pass on the final databases of runs signoff-12 and
signoff-13 (the ECO's, against the patched RTL and its synthesis), each with
24 of 24 gate-level runs. Both proofs hold ``scan_en`` and ``test_mode`` at
0, so the chains themselves rest on the scan shift simulation below.

The ``rtl`` proof starts both designs from matching arbitrary states. A flop
that is always loaded with the same constant therefore needs a reset in the
RTL, because synthesis otherwise replaces it by the constant, and the proof
then finds the designs apart before the flop is first loaded (run synth-3).

Other checks
============

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - What it does
   * - Unit benches
     - ``make unit``
     - Slice, syndrome bank and scheduler, data side, APB and the GF tables.
       The scheduler bench flushes twice on a stopped line (once after it
       stopped, once while the block arrives) and checks that the flush ends
       and every complete block leaves. The ingress bench checks that a
       waiting flush abandons a stopped block in its first cycle once the
       buffer has been empty with no beat for 256 cycles, 257 cycles after the
       last beat left the buffer, that a pause of 250 cycles does not, that
       no block is abandoned without a waiting flush, and that a flush waiting
       through a 450-cycle stall with the buffer full keeps the block of a
       sender that answers its credits 13 cycles late.
   * - Four-state reset
     - ``make xprop``
     - Icarus simulation of the RTL from X in every flop and memory word, with
       both resets at their minimum length. No control output
       (``ing_credit``, ``egr_valid``, ``pready``, ``pslverr``, and
       ``prdata`` while ``pready`` is high) may be unknown after reset.
   * - Scan shift
     - ``make scan-shift``
     - Traces the 8 chains of the final netlist and shifts a random pattern of
       the chain length plus 32 bits through each, with both clocks on one
       tester clock, in a Verilator simulation of the kit cells.
   * - Floorplan and layout
     - ``make check-floorplan``, ``make check-layout``
     - Utilization at the outline, SLVT share, macro places and
       orientations, keep-outs, pin sides and layers, routing layers and
       scan chains.

Each of these scripts was seen to fail on a damaged input. The scan shift
simulation has no delays, so hold at the lockup latches rests on the
shift-mode timing of the sign-off run. The four-state simulation treats an
unknown ``if`` condition optimistically, as Icarus does.
