=============
Design review
=============

The plan was reviewed against the requirements by reviewers who had no part in
it. They worked concrete cases through it and reported faults they could show,
R1 to R10. A second review of the revised plan worked five further cases, C1
to C5. Every fix below is part of *Polmont-SCD specification*, and bench runs
are named by their ``+test`` argument and flow runs by their stage.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - After a reset the ingress waited for an engine that started only at an
       advance, so it stopped near beat 40. Had it gone on, the first block
       time would have decoded stale syndrome words and released stale payload.
     - serious
     - A valid bit per slot, cleared by a reset. Invalid pairs are neither
       decoded nor released, and the first pair after a reset is not decoded.
     - ``+test=core_reset``, ``+test=workload`` (both start from random memory
       contents)
   * - R2
     - The advance came a few cycles after a block's last beat and the next
       block waited for it, so the buffer filled and the line ran at 512/518.
     - serious
     - The ingress moves on to the oldest slot at the last beat without waiting
       for the advance, and writes a tile only after the egress has read the
       tile it replaces.
     - ``+test=workload`` (``block_cycles`` of 512, credits never withheld)
   * - R3
     - With 3 slices in weak mode, W4's flips waited for the engine, filled the
       flip queue and delayed the second sweep past the latency bound.
     - serious
     - W4 is issued only after the engine pass, the first of two sweeps leaves
       W4 out, and flips and updates travel separately per macro and bank.
     - ``+test=weak``, with an assertion that no flip reaches a block under the
       engine pass
   * - R4
     - With the sweep count taken from one block's mode, a window holding strong
       pairs ran two sweeps of up to 768 cycles.
     - serious
     - Two sweeps only when every decodable pair in the window is weak.
     - ``+test=modes``
   * - R5
     - A core reset alone during an ingress gap returned 8 more credits to a
       sender that still held 8, so 8 beats could be lost.
     - serious
     - The sender's credit count is reset by the same ``rst_n``. Beats before
       the first sync are dropped and beats into a full buffer are counted.
     - ``+test=core_reset`` (OVERFLOW stays 0)
   * - R6
     - Chains stitched by location step from ``pclk`` to ``clk`` flops with no
       hold check, which breaks shift once the core tree has its insertion
       delay.
     - serious
     - In ``shift`` both clocks are timed as one, and a lockup latch stands
       wherever a chain changes clock.
     - ``scan``, ``signoff`` (shift-mode hold at both corners), scan shift
       simulation of the ``route`` netlist
   * - R7
     - A registered ``egr_ready`` makes the output register learn of a transfer
       a cycle late, so it repeats words or idles, about 256 words per 512
       cycles.
     - serious
     - ``egr_ready`` drives only the load enable of the output register through
       a buffer tree, within 520 ps.
     - ``+test=gaps`` (random ``egr_ready``), ``+test=workload`` (one
       word a cycle)
   * - R8
     - With 2 slices, strong pairs left in the window after a change out of
       strong mode keep block times above 512, and the next blocks exceed
       3,076 cycles.
     - serious
     - None in the schedule, because 2 slices cannot decode five strong pairs
       in 512 cycles. The specification states the 3,960-cycle bound for such
       blocks, and 3 slices are built.
     - ``+test=modes`` (worst latency of such blocks)
   * - R9
     - A pause of the line delays every block in the window, and if the line
       stops the last four blocks never leave.
     - serious
     - None for a window decoder, because a block's columns belong to the next
       block's codewords. The bound assumes a continuous line, and a flush lets
       the end of a burst leave.
     - ``+test=workload`` (bound on every block), ``+test=gaps`` (every
       block leaves after the flush)
   * - R10
     - A 1R1W bank cannot take an update read and a decode read in one cycle,
       and with 4 slices in weak mode decode reads take every read cycle.
     - minor
     - One read and one write a cycle, used by both decode and updates, with
       read cycles left at the two group changes of a sweep and counted in the
       budget.
     - ``+test=weak``, with a bank assertion on the wait of an update
   * - C1
     - After a framing error or a mid-stream reset the engine's zero column
       syndromes do not match a far-end encoder that keeps running, so the
       next block was decoded to wrong bits.
     - serious
     - ``pair_ok = 0`` for that block's pair. It is never decoded, updates into
       it are dropped, and its block is corrected by the next pair's columns.
     - ``+test=framing``, ``+test=core_reset`` (encoder not restarted)
   * - C2
     - A sender that leaves reset after the ingress misses the initial credits,
       and the line never starts.
     - serious
     - The first credit comes 16 cycles after the internal core reset ends, and
       the sender must have left reset by then.
     - ``+test=core_reset`` (sender released 0 and 16 cycles after ``rst_n``
       rises)
   * - C3
     - The engine could overwrite W0's syndromes before W0 was decoded.
     - serious
     - The engine starts only when the arriving slot is released and drained.
     - ``+test=high_ber``, with the scheduler's assertion
   * - C4
     - With 2 slices in strong mode the first beat of a block enters early and
       waits in the buffer, so the steady-state latency is ``7T - 512``, above
       3,960.
     - serious for a 2-slice build only
     - When the sweep exceeds 512 cycles, no credit is granted for a block's
       first beat before the window has taken in the previous block. Not built,
       because the built configuration has 3 slices.
     - test plan of a 2-slice build (``+test=workload``, ``+test=modes``)
   * - C5
     - The first block after a flush had no defined predecessor.
     - serious
     - ``pair_ok = 0`` for that block.
     - ``+test=gaps`` (encoder continued and restarted)
