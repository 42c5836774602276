=========================
Polmont-SCD specification
=========================

Polmont-SCD is a hard-decision staircase FEC decoder slice. It takes 128 bits
of coded line a cycle from the inner soft decoder, corrects them in a sliding
window of five blocks, and hands 128-bit payload words to the client framer.
The DSP of an 800G transponder carries eight of these slices. The block is
implemented flat as ``scd`` in the ASAP7 PDK at 1.0 GHz, with three algebraic
slices, about 137,000 standard-cell instances after synthesis and 18 SRAM
macros. The plan's first estimate of 48,000 instances did not hold, and the
Sizing section gives the reason. Its ports, protocols and registers are
specified in *Polmont-SCD interface*.


Code
====

Blocks and tiles
----------------

A block is 256 x 256 bits and travels as 256 tiles of 16 x 16 bits in
row-major tile order, so tile ``t = 16 * tile_row + tile_column``. Bit
``16 * i + j`` of a tile is its row ``i`` and column ``j``, and block bit
``[r][c]`` is therefore bit ``16 * (r & 15) + (c & 15)`` of tile
``16 * (r >> 4) + (c >> 4)``. A tile takes two beats. Beat ``2k`` of a block
carries bits [127:0] of tile ``k`` (tile rows 0 to 7) and beat ``2k + 1``
carries bits [255:128] (tile rows 8 to 15). A block is 512 beats, which sets
the block time at 512 cycles and the coded line at 128 Gb/s.

Codewords
---------

Row ``r`` of block ``n`` and column ``r`` of block ``n - 1`` form the codeword
of row ``r`` of pair ``n``. Position ``i`` (0 to 255) is bit ``[i][r]`` of block
``n - 1``, and position ``256 + j`` is bit ``[r][j]`` of block ``n``. Positions
0 to 510 belong to a narrow-sense binary BCH code over GF(2^9) with the
primitive polynomial ``x^9 + x^4 + 1`` and ``alpha = x`` (``9'h002``). Position
``p`` has the locator ``alpha^(510 - p)``. Position 511 is the overall even
parity. The syndromes of a row are

* ``S1``, ``S3`` and ``S5``, the sums of ``alpha^e``, ``alpha^(3e)`` and
  ``alpha^(5e)`` over the set bits at positions ``p < 511``, with
  ``e = 510 - p``,
* ``P``, the XOR of all 512 bits.

A flip at position ``p`` changes ``{P, S5, S3, S1}`` by
``scd_pkg::position_syndrome(p)``.

Rate modes
----------

The rate mode of block ``n`` sets the strength of each row of block ``n``, and
so of each row of pair ``n`` (``scd_pkg::row_is_strong``). Parity occupies the
last columns of a row, so tile column 15 (columns 240 to 255) never carries
payload.

.. list-table::
   :header-rows: 1

   * - Mode
     - Rows
     - Parity columns of a row
     - Payload bits of a row
     - Payload words of a block
   * - 0 strong
     - every row t = 3
     - 228 to 255 (28)
     - 228
     - 456
   * - 1 weak
     - every row t = 2
     - 237 to 255 (19)
     - 237
     - 474
   * - 2 mixed
     - even rows t = 3, odd rows t = 2
     - by row
     - 228 or 237
     - 465

Every row's strength is stored with its syndrome, so a window can hold blocks
of different modes after a mode change.

Payload order
-------------

Payload leaves in the order in which the tiles arrived. Within a tile the bits
leave in ascending bit index (``16 * i + j``) with the parity positions of each
row removed. They are packed LSB first into 128-bit words, so the first payload
bit of a block is ``egr_data[0]`` of its first word. The word counts in the
table above are exact and carry no padding.

Decode rule
-----------

The model and the RTL must agree bit for bit on the following rule. ``t`` is 3
for a strong row and 2 for a weak row.

#. If ``S1``, ``S3``, ``S5`` and ``P`` are all zero, the decode succeeds with no
   error. For a weak row ``S5`` is not used, so ``S1 = S3 = 0`` and ``P = 0``
   is the same case.
#. Otherwise the number of BCH errors ``nu`` and their locators are found by the
   direct Peterson solution below. Every root is checked, and the decode fails
   if the locator polynomial does not have ``nu`` distinct nonzero roots in
   GF(2^9).
#. The parity rule: ``extra = P xor (nu mod 2)``. If ``extra`` is 1, position
   511 is also in error. If ``nu + extra > t`` the decode fails. Otherwise it
   succeeds with the positions ``p = 510 - log(X)`` of the ``nu`` roots ``X``,
   plus position 511 when ``extra`` is 1. With ``S1 = S3 = S5 = 0`` and
   ``P = 1`` this gives one error at position 511.

For a strong row (t = 3):

* If ``S1 = S3 = S5 = 0``, ``nu = 0``.
* ``D = S1^3 + S3``. If ``D = 0``, then ``nu = 1`` with ``X1 = S1`` when
  ``S1 != 0`` and ``S5 = S1^5``, and the decode fails otherwise.
* If ``D != 0``, then ``sigma1 = S1``, ``sigma2 = (S1^2 * S3 + S5) / D`` and
  ``sigma3 = D + S1 * sigma2``. If ``sigma3 = 0``, ``nu = 2`` and the locators
  are the roots of ``x^2 + sigma1 x + sigma2``. Otherwise ``nu = 3`` and the
  locators are the roots of ``x^3 + sigma1 x^2 + sigma2 x + sigma3``.

For a weak row (t = 2):

* If ``S1 = S3 = 0``, ``nu = 0``, whatever ``S5`` holds.
* If ``S1 = 0`` and ``S3 != 0``, the decode fails.
* ``D = S1^3 + S3``. If ``D = 0``, ``nu = 1`` with ``X1 = S1``. Otherwise
  ``nu = 2`` and the locators are the roots of ``x^2 + S1 x + D / S1``.

A successful decode reports at most three positions in the range 0 to 511.


Units
=====

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - Rate
   * - ``scd_ingress``
     - input registers at the west edge, 8-beat credit buffer, sync and framing
       check, tile assembly, tile writes into the arriving slot, row syndromes
       and strength flags
     - 1 beat a cycle
   * - ``scd_colsyn``
     - column-syndrome engine, which reads the block just completed by tile
       columns and writes the column part of the arriving pair
     - 1 tile a cycle
   * - ``scd_synbank`` (12)
     - syndrome bank with the read, forwarding compare, XOR and write-back
       pipeline in front of its macro
     - 1 read and 1 write a cycle
   * - ``scd_xbar``
     - update crossbar from the slices, the flip queue, the ingress and the
       engine to the 12 banks, with arbitration per bank
     -
   * - ``scd_slice`` (``NUM_SLICES``)
     - algebraic slice with GF(2^9) multipliers, inversion, root and log
       tables in a fixed pipeline of 8 cycles
     - 1 strong or 2 weak rows a cycle
   * - ``scd_sched``
     - window scheduler with slot rotation, validity, sweeps, row dispatch,
       issue interlock, engine start, advance, release and flush
     -
   * - ``scd_flipq``
     - flip queue, which turns decode results into data flips and neighbour
       syndrome updates and holds at least 64 flips
     -
   * - ``scd_dataport`` (6)
     - data macro port arbiter for engine reads, tile writes, egress reads and
       flips
     - 1 access a cycle
   * - ``scd_egress``
     - reads the released block by tiles, drops parity, packs 128-bit words,
       8-word buffer, which covers the 6-cycle read latency, and output register
     - 1 word a cycle
   * - ``scd_apb``, ``scd_counters``
     - APB4 slave, registers, configuration handshake, counters and snapshot
     -

The macros, the clock gates and the synchronizers sit behind wrappers of their
own (``scd_data_ram``, ``scd_syn_ram``, ``scd_clock_gate``, ``scd_sync`` and
``scd_reset_sync``). ``NUM_SLICES`` can be 2 to 4 and is 3 by default.


Memories
========

Data macros
-----------

Six ``fakeram7_256x256`` macros hold the five window blocks and the arriving
block. Slot ``s`` owns data macro ``s``. A block is stored one tile a word, tile
``t`` at address ``t`` (``16 * tile_row + tile_column``), and the tile word
carries the tile's 256 bits in the bit order of the section on blocks and
tiles. The port of a data macro serves, in this order of priority, engine
reads, tile writes, egress reads and flips. A flip reads the tile in one cycle
and writes it back with one bit inverted in the next.

Syndrome macros
---------------

Twelve ``fakeregfile_64x64`` macros hold the syndromes of the six slots. They
form three groups of four. Slot ``s`` uses group ``g = s mod 3``, and row ``r``
of that slot goes to bank ``b = r[1:0]`` of the group (bank ``4 * g + b``) at
word address ``{s div 3, r[7:3]}``. Bit ``r[2]`` selects the half, bits [31:0]
for ``r[2] = 0`` and bits [63:32] for ``r[2] = 1``. One read of the four banks
of a group at one address returns eight consecutive rows, which is called an
octet. Neighbouring slots always lie in different groups, and slots three
apart share one.

.. list-table:: Half-word layout
   :header-rows: 1

   * - Bits
     - Field
   * - [8:0]
     - ``S1``
   * - [17:9]
     - ``S3``
   * - [26:18]
     - ``S5``
   * - [27]
     - ``P``
   * - [28]
     - strength (1 = strong)
   * - [29]
     - failure flag of the last decode
   * - [31:30]
     - zero


Decoding schedule
=================

Window and slots
----------------

The window holds blocks ``n - 4`` (W0, the oldest) to ``n`` (W4, the newest)
while block ``n + 1`` arrives. The scheduler keeps ``base``, the slot of W0.
Window position ``w`` is in slot ``(base + w) mod 6``, and the arriving block
is in slot ``(base + 5) mod 6``. Each window position carries two bits:

* ``blk_valid``, set when a received block is there,
* ``pair_ok``, set when its pair can be decoded.

A reset clears every ``blk_valid``. The mode of each block travels with it.

A pair has ``pair_ok = 0`` when its block is the first block after a reset,
after a framing error or after a flush. Its predecessor is then unknown,
because the far-end encoder does not restart with the decoder and the data in
the slot before it does not match what the encoder used. Such a pair is never
decoded, updates into it are dropped, and neither the engine nor the ingress
writes its syndromes. Its block is still corrected through the columns of the
next pair and is released normally.

Sweeps
------

A sweep decodes the pairs that have ``blk_valid`` and ``pair_ok`` set, one pair
at a time in the order W1, W3, W0, W2, W4. A block time runs one sweep, or two
when every decodable pair in the window is weak. With two sweeps, the first
leaves W4 out. A 2-slice build always runs one sweep. A window of mixed
strengths takes the sum of its pairs' times, which is at most the time of five
strong pairs.

No decode of a pair changes the syndrome of another row of the same pair, so
the rows of a pair are independent. A decode of pair ``k`` updates only pairs
``k - 1`` and ``k + 1``, and the sweep order never puts two neighbours one
after the other within a sweep.

Dispatch to the slices
----------------------

Rows are read by octets and dispatched in row order. In each cycle,
taking the slices in order, a slice takes one strong row in lane 0, or one weak
row in lane 0 and, when the next row in order is also weak, that row in lane 1.
A mixed pair therefore alternates strong and weak rows and fills one lane of
each slice a cycle, so a mixed sweep takes as long as a strong sweep.

Issue interlock
---------------

Before it issues the first row of a pair, the scheduler waits until no row of
a neighbouring pair is in flight and no update for the pair is queued or in a
bank pipeline. The result is the same as decoding the rows one by one in issue
order, which is how the reference model is written. The waits change timing
only. The interlock waits at the change from the first to the second of two
sweeps, because W2 is followed by its neighbour W1.

Flips and updates
-----------------

A successful decode writes its row's syndrome and failure flag to zero and
keeps the strength flag. For every error position it sends one data flip and
one syndrome update. A failed decode writes only its failure flag. For an error
at position ``p`` of row ``r`` of pair ``k``:

.. list-table::
   :header-rows: 1

   * - Position
     - Data flip
     - Syndrome update
   * - ``p < 256``
     - block ``k - 1``, bit ``[p][r]``
     - pair ``k - 1``, row ``p``, ``position_syndrome(256 + r)``
   * - ``p = 256 + j``
     - block ``k``, bit ``[r][j]``
     - pair ``k + 1``, row ``j``, ``position_syndrome(r)``

An update is an XOR, so the syndromes equal the data at every moment, whatever
the order in which updates land. The targets are fixed from the window state
when the row is issued and carry physical slot numbers.

* A data flip is dropped when its target block has departed or is not valid.
  A block with ``pair_ok = 0`` still takes flips from the next pair's decodes.
* A syndrome update is dropped when its target pair has departed, is not valid
  or has ``pair_ok = 0``. An update into the arriving pair is applied only if
  the engine pass for that pair ran.

Data flips and syndrome updates travel separately, and the flip queue drains
each data macro on its own, so a busy macro never holds back work for another.
When the queue could overflow with the rows already in flight, the scheduler
stops issuing rows. The slices themselves never stall.

Ingress block switch and engine pass
------------------------------------

The ingress does not wait for the window advance. At the last beat of a block
it asks for the next slot, which is the oldest slot, and the scheduler grants
it once that slot has been released and, when an engine pass is due,
drained. While it waits, the ingress withholds credits. It writes tile ``t``
into the new slot only after the egress has read tile ``t`` of the block that
the slot still holds.

With the grant the scheduler starts the column engine for the new arriving
pair, provided the pair is tentatively ``pair_ok`` (the ingress was in sync at
the end of the previous block and no flush is pending). The engine start rule
is that the source block (the one just completed) is complete and the
destination slot is released and drained, with no decode, write, update or flip
outstanding for its pair or its block. Without this rule the engine could
overwrite the syndromes of W0 before W0 was decoded. One pass runs at a time.

The engine reads the 256 tiles of the source block by tile columns (tiles
``c``, ``16 + c`` up to ``240 + c``, for ``c`` from 0 to 15) at one tile a
cycle, with priority on that data macro. For each tile column it computes the
column syndromes of positions 0 to 255 of rows ``16c`` to ``16c + 15`` of the
new pair and writes them as two octets with plain writes, strength and failure
flags zero. The ingress adds its row part (positions 256 to 511 and the
strength flag) to the same rows by read-modify-write after each tile row. It
may do so for tile row ``R`` only when the engine has written more than ``R``
column groups, or when the pass for that slot is over. The ingress never waits
at full rate, because a tile row takes it 32 beats and a column group takes the
engine 16 cycles.

W4 after the engine pass
------------------------

W4 is issued only after the engine has finished its pass over W4's block, or
when that pass did not run. No flip reaches W4's block before the engine has
read it, so the engine always reads the block as received, and every update
into the arriving pair lands after the engine's write. With two sweeps the
first sweep leaves W4 out for the same reason.

Advance
-------

The window advances when the sweeps of the block time are done, the arriving
block is complete and W0 has been released (or is not valid). The advance
makes the completed block W4, moves ``base`` on by one and drops W0. The
scheduler can hold up to two completed blocks that wait for an advance.

Release
-------

A block is released to the egress as soon as its final decodes as W0 have
finished, which are those of pairs W0 and W1 in its last block time, and every
flip into its block is written. The release also waits until the egress has
finished the previous block. The egress reads the block while it is still W0
and goes on after the advance. A W0 that is not valid needs no release.

Flush
-----

The latency bound assumes a continuous line, since a block can leave only
after the next blocks have arrived. To let the end of a burst leave, you write
the flush command (bit 0 of CMD). The flush waits until the ingress is between
blocks, then the ingress withholds credits and the window advances with empty
blocks, each advance after the sweeps of one block time (two when every
decodable pair is weak), until no valid block remains. Then the flush ends and
the ingress resumes. The first block after a flush has ``pair_ok = 0``.

A block being received when the flush is written completes first. If its line
stops while the flush waits, the ingress abandons the block as it would after a
framing error, but counts no framing error. The line counts as stopped after
256 cycles in which the input buffer is empty and no beat arrives. The count
starts at the last beat, also before the flush is written, and cycles in which
the buffer holds beats do not count, because the sender then holds no credit.
The abandoned block gives no payload, and the flush goes on. A
framing error while the flush waits abandons the old block, and the flush
waits for the block that starts at that beat. *Polmont-SCD interface* gives
what happens to beats that arrive during and after the flush.

The last block before a flush has no next pair, so it is corrected by its rows
only. A block that is also the first after a reset, a flush or a framing error
has ``pair_ok = 0``, so its rows are never decoded and it leaves uncorrected,
as does a burst of one block between two flushes.

Framing errors and resets
-------------------------

The ingress detects framing errors as described in *Polmont-SCD interface*,
section *Sync and framing*. A framing error abandons the partial block, which
reuses its slot, and the block that starts after it has ``pair_ok = 0``. A core
reset clears the window, so the first block after it has ``pair_ok = 0`` as
well. The far-end encoder keeps running through both, and ``pair_ok = 0`` keeps
its block from being decoded against a predecessor that the encoder did not
use.

After a core reset the ingress returns its first credit 16 cycles after the
internal reset ends, so that a sender reset by the same ``rst_n`` has left reset
before it can receive a credit (*Polmont-SCD interface*, section *Credits*).


Budgets
=======

Decode time
-----------

A sweep is at most 1,280 row decodes (five pairs of 256 rows). A slice takes
one strong row or two weak rows a cycle, and with in-order dispatch one row of
a mixed pair. Two waits occur in every sweep because slots three apart share a
bank group. The trailing updates of W1 reach W0, which is in W3's group, and
those of W2 reach W1, which is in W4's group. The scheduler leaves read cycles
for them, and each wait is budgeted at 10 cycles. A block time with two sweeps
has four waits. The first sweep has only the W1 to W3 change because it leaves
W4 out, the second has both, and one more falls at the interlock between the
sweeps, where W2 is followed by its neighbour W1.

.. list-table:: Cycles of decoding in a block time
   :header-rows: 1

   * - Item
     - 2 slices
     - 3 slices
     - 4 slices
   * - pair, strong or mixed
     - 128
     - 86
     - 64
   * - pair, weak
     - 64
     - 43
     - 32
   * - sweep, strong or mixed
     - 640
     - 427
     - 320
   * - sweep, weak
     - 320
     - 214
     - 160
   * - weak block time, sweeps
     - 1 (320)
     - 2 (171 + 214)
     - 2 (128 + 160)
   * - waits
     - 20, weak 20
     - 20, weak 40
     - 20, weak 40
   * - block time, strong or mixed
     - 640 + waits, at most 660
     - 512
     - 512
   * - block time, weak
     - 512
     - 512
     - 512
   * - spare cycles, strong or mixed
     - none
     - 65
     - 172
   * - spare cycles, weak
     - 172
     - 87
     - 184

The block time is 512 cycles whenever the decoding fits, because the line
delivers one block per 512 cycles. The spare cycles absorb interlock waits,
W4 waiting for the engine and flip-queue stops. W4 is the last pair of the
sweep and is reached after four other pairs, or after eight with two sweeps.
That is no earlier than cycle 256 in any configuration, so W4 never waits long
for the 256-cycle engine pass.

Latency
-------

The latency of a block counts from its first beat at the pin to its first
payload word at the pin, on a continuous line with ``egr_ready`` high. The block
is complete at about cycle 512 and becomes W4 at that advance, so it is W0
after 2,560 cycles plus the ingress pipeline. It is released when pairs W1, W3
and W0 of its last block time have been decoded, ``R`` cycles of decoding into
that block time. The latency is about ``2,560 + R + 30``, where 30 cycles cover
the pipeline of the ingress, the scheduler and the egress and the W1 to W3
wait. With two sweeps the release comes after two more waits, 20 cycles.

.. list-table:: Estimated latency in cycles (bound 3,076)
   :header-rows: 1

   * - Mode
     - 2 slices
     - 3 slices
     - 4 slices
   * - strong, ``R``
     - 384
     - 256
     - 192
   * - strong, latency
     - see below
     - 2,850
     - 2,780
   * - weak, ``R``
     - 192
     - 299
     - 224
   * - weak, latency
     - 2,780
     - 2,910
     - 2,830
   * - mixed
     - as strong
     - as strong
     - as strong

With 3 slices the margin against 3,076 cycles is about 230 cycles in strong and
mixed mode and about 170 cycles in weak mode. The bench measures the worst
latency of every block of its continuous runs.

Two slices
----------

A 2-slice build cannot decode five strong pairs in 512 cycles. In strong mode
its block time ``T`` is 640 cycles plus waits, at most 660, so the line is
throttled to ``128 * 512 / T``, 99 to 102 Gb/s. With in-order dispatch mixed
mode runs at the same rate.

The ingress does not wait for the advance, so in steady state the first beat
of a block reaches the pin as soon as the last beats of the block before it
have left the input buffer, and then waits in the buffer for its slot. The
latency is then ``7T - 512``, at least 3,968 cycles, which exceeds the bound of
3,960. A 2-slice build therefore needs one more rule: when the sweep exceeds
512 cycles, the ingress grants no credit for a block's first beat before the
window has advanced to take in the previous block. The first beat then enters
no earlier than that advance, and the latency falls to ``5T + R + 30``, at most
about 3,720 cycles.

After a change out of strong mode, strong pairs stay in the window for up to
five block times. With 2 slices a change to weak mode gives block times of
about 660, 596 and 532 cycles before they return to 512, and a change to mixed
mode leaves them at 660. With 2 slices the bound of 3,960 cycles therefore
applies to every block that shares its window with a strong or mixed pair at
any time between its first beat and its release, and 3,076 cycles to every
other block. Mixed mode with 2 slices misses the 3,076 cycles that the
requirements ask for in every mode other than strong, because in-order
dispatch gives it the block time of strong mode. This is a known limit of a
2-slice build, and 3 slices are used where the instance count allows.

The RTL does not contain the first-beat rule, because the configuration built
has 3 slices. A 2-slice build must add it, and its test plan must run
``+test=workload`` and ``+test=modes`` with 2 slices.

Data macro ports and input BER
------------------------------

Each data macro has 512 port cycles in a block time. Its load depends on the
position of its slot in the window.

.. list-table:: Port cycles of one data macro in a block time (3 slices)
   :header-rows: 1

   * - Slot
     - Tile writes
     - Engine reads
     - Egress reads
     - Left for flips
     - Flips
   * - arriving
     - 256
     - 0
     - up to 240
     - 16
     - none target it
   * - W4
     - 0
     - 256
     - 0
     - 256
     - 128
   * - W3, W2, W1
     - 0
     - 0
     - 0
     - 512
     - 256
   * - W0
     - 0
     - 0
     - from the release
     - until the release
     - all before the release

The egress reads at most 240 tiles, since tile column 15 holds only parity.
All of them are booked against the arriving slot, which covers an egress that
starts late. A flip takes two port cycles. At an input BER of 1e-3 a block
carries about 66 errors, and the first decode of the newest pair corrects most
of them at once, about 64 flips into W4's macro, all of them after the engine
pass. The W4 macro can take 128, twice that load, and the flip queue carries up
to 64 more into the next block time, when the same macro is W3 and can take
256. By port count alone the full rate is estimated to hold to about 2e-3.

The full rate (512 cycles a block with no credit wait) is measured to hold up
to an input BER of 1.44e-3 in strong mode with 3 slices, over 4,000 blocks at
each of three seeds (run ber-sweep, ``make ber-sweep``). Throttling starts at
1.46e-3, and the credit waits pass 0.5% of the line cycles at 1.52e-3. The
line carries 114 Gb/s at 2e-3 and 78 Gb/s at 5e-3 (``+test=high_ber``), with
no loss at any point. The onset lies below the estimate by port count. The
specification states |ber_full_rate|, and the onset lies 46% above it. Above
the onset the flip queue stops the issue of rows, the sweeps run late, and the
ingress withholds credits, so the line is throttled without loss. Note that
the worst latency grows with the BER even at full rate, to 3,050 cycles at
1.44e-3, and that the latency bound no longer applies once the line is
throttled.

Syndrome bank ports
-------------------

Each bank has one read and one write a cycle, and decode reads and the reads
of update read-modify-writes share the read port. A group reads one octet,
eight rows, a cycle.

.. list-table:: Share of a group's read port taken by decode reads
   :header-rows: 1

   * - Mode
     - 2 slices
     - 3 slices
     - 4 slices
   * - strong or mixed
     - 2 of 8
     - 3 of 8
     - 4 of 8
   * - weak
     - 4 of 8
     - 6 of 8
     - 8 of 8

With 4 slices in weak mode decode reads take every read cycle of the group, so
the updates that trail into the next pair's group wait for the cycles that the
scheduler leaves at the two group changes of a sweep. The crossbar gives decode
reads priority, but an update that has waited gets a read cycle. The ingress
read-modify-writes and the engine writes go to the arriving pair, whose group
is W2's, and wait behind decode reads. A bank pipeline forwards the write of
the previous cycle to a read-modify-write whose read returns now, so updates to
one word in consecutive cycles compose.

Timing at the boundary
----------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Derivation
   * - ingress input pin to first flop
     - 320 ps
     - 1,000 - 650 input delay - 30 uncertainty
   * - ``ing_credit`` flop to pin
     - 320 ps
     - 1,000 - 650 output delay - 30 uncertainty
   * - ``egr_ready`` pin to output register load enable
     - 520 ps
     - 1,000 - 450 input delay - 30 uncertainty
   * - ``egr_data``, ``egr_valid`` flop to pin
     - 520 ps
     - 1,000 - 450 output delay - 30 uncertainty
   * - APB inputs and outputs
     - 5,970 ps
     - 10,000 - 4,000 - 30 uncertainty
   * - bank logic after the macro read
     - 730 ps
     - 1,000 - 30 uncertainty - 218 x 1.1 macro access
   * - clock domain crossing
     - 1,000 ps
     - one core period, clock latency ignored

The first flop of every ingress input stands within a few micrometres of its
pin with no logic in front of it, and ``ing_credit`` comes straight from a
flop. ``egr_data`` and ``egr_valid`` come straight from flops, and ``egr_ready``
drives only the load enable of the output register (``egr_ready | !egr_valid``,
one gate) through a buffer tree. A registered ``egr_ready`` would halve the
egress rate. The macro access of 218 ps is derated by 10% because the kit gives
a typical view only. The 730 ps that remain hold the forwarding compare, the
masked merge, the XOR, the write-port setup and the wire, so the bank logic
stands at the macro's pin edge. The update crossbar and the data buses get a
register stage at each end of every long wire.


Floorplan
=========

The outline is a 2:1 rectangle. Its area was fixed at RTL freeze so that
standard cells and macros fill 53% of the core, with the standard-cell area of
the routed database of runs grt-2 and route-2. The core height is a whole number of 2.16 um steps
(8 rows) and the width a whole number of 0.432 um steps, so the figures below
are rounded from the ideal 389.8 x 194.9 um. The die adds 2.16 um on every side.

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Item
     - Size
   * - ``fakeram7_256x256``
     - 33.25 x 84.0 um, 6 x 2,793 = 16,758 um2
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0 um, 12 x 234 = 2,809 um2
   * - standard cells at global route (run grt-2)
     - 20,704 um2
   * - core at 53%
     - (19,567 + 20,704) / 0.53 = 75,983 um2
   * - core
     - 390.960 x 194.400 um = 76,003 um2
   * - die
     - 395.280 x 198.720 um = 78,550 um2

The runs up to route-2 sized the core from the scan netlist instead (18,383 um2
of cells, core 376.704 x 190.080 um), which the clock tree and repairs then
filled to 56%. ``PD_OUTLINE_CELL_AREA`` in ``flow/pd.mk`` holds the frozen
figure.

The six data macros stand in one row along the north edge, flush with it. Their
pins lie on one long side on M4, and the orientations ``MY`` and ``R0``
alternate from west to east. Each pair thus faces a common channel of at least
24 um that holds both macros' port logic, and neighbouring pairs stand back to
back. The row is 6 x 33.25 + 3 x 24 = 271.5 um wide and is centred, which
leaves about 60 um at the west end for the ingress and at the east end for the
egress. The twelve syndrome macros stand along the middle of the south edge,
flush with it, in three groups of four with their pins facing channels. They
take 100 um of macro width and 28 um of height, with a gap in the middle of the
row. The band of about 82 um between the two rows holds the slices, the
scheduler, the flip queue and the crossbar, with the slices above the syndrome
banks. The APB block and the reset synchronizers sit near their pins on the
south edge, on either side of the syndrome macros.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - west
     - ingress (131 pins)
     - M4, M6
   * - east
     - egress (130 pins)
     - M4, M6
   * - south
     - APB, scan and test, ``clk``, ``rst_n``
     - M5, M7

Signals route on M1 to M7, and M8 and M9 carry only power. Static IR drop
must stay within 2% of the supply on each rail, 12.6 mV at the 0.63 V of the
slow corner, with the cell power from the activity of the sustained workload
and, for the memories, the power of their Liberty models plus the
specification's 4 mW per data memory and 1.5 mW per syndrome memory. In a
hierarchy this limit would be split between the levels, but ``scd`` is flat
and takes all of it.

The block is fed from the chip's bump array, which lands on its M9 straps.
The bumps are assumed on a 25 x 50 um grid over the whole block, VDD and VSS
alternating along each row and from row to row, so that each rail has a bump
every 50 um in both directions and no point of the block lies more than
25 um from a bump row. Each bump is a 16 um square pad that joins every M9
strap of its net beneath it. This is the assumption of the IR-drop check
(``signoff/scd.power.toml``, written by ``make power-sources`` from the
floorplan), and the chip's bump map must give at least this much. The drop
from the bump to the pad is the chip's share and is not in this figure.

The grid is sized from the load. At 181 mW the block draws 287 mA a rail,
3.7 uA/um2 over the die, but the twelve syndrome memories draw 131 mA in a
band of 184 x 28 um along the south edge, about seven times that density,
because each counts 7.0 mW (5.4 mW of clock-pin energy in its model and the
1.5 mW above). A bump over that band feeds up to 30 mA. The grid therefore
has these layers.

.. list-table:: Power grid
   :header-rows: 1

   * - layer
     - straps a rail
     - share of the layer a rail
     - purpose
   * - M9 (vertical), M8 (horizontal)
     - 2.0 um at 6.48 um
     - 31%
     - spread each bump's current; 2 um is the kit's widest strap and 1 um
       its spacing between wide straps
   * - M7 (vertical)
     - 0.544 um at 5.4 um
     - 10%
     - via stacks from M8 down
   * - M6 (horizontal)
     - 0.288 um at 5.4 um
     - 5%
     - crossings of M5 and M7
   * - M5 (vertical)
     - 0.12 um at 2.7 um
     - 4%
     - via stacks to the M2 rails every 2.7 um
   * - M2, M1
     - 0.018 um rails at 0.54 um
     - 
     - standard-cell rails
   * - syndrome memories: M5, M6, M7
     - 0.12 um at 1.08 um, 0.288 um at 2.16 um, 0.544 um at 2.7 um
     - 11%, 13%, 20%
     - reach each of the memory's 18 M4 pins a rail every 1.08 um, up to M8
   * - data memories: M5
     - 0.12 um at 2.7 um
     - 4%
     - reach the memory's M4 pins

With the check's sheet resistance of 0.401 ohm/sq, a 2 um strap of M8 or M9
has 0.2 ohm/um, and the two layers act as a sheet of about 0.65 ohm/sq a
rail. Signoff-1's grid (1.6 um straps at 21.6 um, bumps in three rows 25 to
49 um from the south edge) dropped 96.4 mV, 72 mV of it above M8. On that
run's placement and power, the grid above dropped 9.2 mV on VDD (1.46%) and
8.3 mV on VSS (1.32%), worst at the syndrome memories (run closure-1). M5
and M7 are the lightly used vertical layers, so their denser straps cost
little routing, and M6 keeps the kit's pitch because it carries the
horizontal signals that cross the memories.

The core clock and ``rst_n`` enter in the 12 um gap in the middle of the
syndrome row. No macro pins face the gap, so it is blocked for placement from
the core edge to the top of the row. Logic placed there would serve the bank
beside it from the macro's pinless side, and its wires would cross the macro
on M6, the only horizontal layer above it. Each data channel is held to half
density so that the data wires can leave the macro pins on M4.

Global routing holds 25% of M2 and 10% of M3 to M7 in reserve. At that
reserve the design routes globally without overflow (run grt-2), with M2 at 46% of its
capacity, M4 at 39% and M6 at 29%. The vertical layers stay lightly used (M5
at 12%, M7 under 2%), because the data flows east and west along the 2:1
outline.


Clocking
========

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - Case analysis
   * - ``func``
     - 1.000 ns
     - 10.0 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - 10.0 ns
     - 10.0 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

In ``func`` the two clocks are asynchronous. Every path between them is a
synchronizer input or data held stable by a synchronized handshake, and each
is bounded by ``set_max_delay -ignore_clock_latency`` of one core period. In
``shift`` both clocks come from the tester at 100 MHz and are timed as one
clock, so hold is checked where a chain passes from one to the other.

Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks. Timing
uses an OCV derate of 5% on cells and 10% on the macros. Setup closes at the
slow corner (SS, 0.63 V, 100 C), and hold closes at the slow and the fast
corner.

Configuration crosses from ``pclk`` to ``clk`` by a four-phase request and
acknowledge handshake with two-flop synchronizers. Counters are copied into a
held snapshot in the core and read as stable data from the APB side. Each reset
is asserted asynchronously into a synchronizer of its own domain and leaves it
synchronously. Every other flop with a reset uses a synchronous one, because no
ASAP7 scan flop has an asynchronous reset. Clock gates are ICG cells whose test
enable is ``test_mode``. The slice pipeline registers load through one clock
gate per stage.

The core clock tree drives about 18,000 flops, 48 clock gates and the 18
macros. It is an H-tree of SLVT buffers (``BUFx4`` to ``BUFx24``) with sinks
clustered 20 at a time within 40 um, and its wires are estimated on M5, the
lowest clock layer with straps of its own. It is built over the registers
first. Each macro is then clocked through two ``BUFx16f`` buffers of its own:
a tap and a buffer at the macro's clock pins. The tap is placed beside the
buffer one level above the one that drives the nearest leaf buffer's net, and
fed from that buffer's own input (``PD_CTS_MEMORY_LEAD_LEVELS``, 1). The
nearest leaf must lead back to ``clk`` through buffers alone, never behind a
clock gate. No net of the tree is stretched to reach a macro. In signoff-1 the
macros hung one level lower than the leaf and were clocked 30 to 55 ps after
the mean register arrival at SS, which the memory read paths paid for (+4.9 ps
on the worst), while the paths into the macros kept +191.6 ps of setup and
+67.8 ps of hold (run closure-1). In signoff-2 a tap beside the leaf's driver
clocked them at the mean register arrival (354.8 ps at SS). The read paths
still bind, and their global-route estimate is the most optimistic of the
block (run rc-calibration-2), while the paths into the macros have setup to
spare and the macro's clock-to-output (218 ps at every corner) keeps its read
paths far from a hold miss. The tap therefore sits one level higher, and the
macros are clocked a tree stage before the registers around them.

A register clock pin may see at most 60 ps of slew at TT. After the tree is
built, every tree net whose register clock pins (pins that the LEF marks as
clock: flops, latches and clock gates, not the tree's own buffers) read over
45 ps at the slow corner on placement parasitics has those pins split into
groups, the longer side of a group's box halved until its half-perimeter is
at most 30 um, and each group moved behind a ``BUFx16f`` at its centre,
because the extracted slew was up to 1.25 times that estimate. In signoff-2
one such buffer, placed at the centre of two clock gates and a delay buffer
far apart, left a gate pin at 73.9 ps at TT. On the extracted wires, the ECO
stage gives every register clock pin still over 55 ps at the slow corner a
clock buffer beside it, and the clock pins of the same net within 15 um move
to that buffer too, because the leaf net is routed again and can leave them
slower than before. The constraints are read again once the tree is built, so that the
port budgets count from the mean register arrival, and setup and hold are then
repaired at both corners.

The clock of the port registers is checked for skew in sign-off, because its
latency enters both port budgets: every port register must be clocked within
50 ps of the mean register arrival at every corner. The tree builder does not
see that limit. In signoff-11 the ``egress.egr_data`` registers hung on the
far leaves of one level-6 net (``clkbuf_6_63__f``, about 45 um across with
20 leaf buffers), whose leaf inputs saw up to 165 ps of slew at SS, and the
latest port register read 58.2 ps after the mean at FF. The ECO stage
therefore moves each port register that is clocked more than 40 ps after the
mean at either corner onto a branch of its own: a ``BUFx24`` beside the
driver of its leaf's input net, fed from that driver's own input, and behind
it one new ``BUFx16f`` leaf for each old leaf, at the centre of the registers
that it takes. The level-6 net keeps its pins and its wires, because new
loads on it would slow its far leaves once it is routed again (run
signoff-12).

The ECO stage also uses useful skew where sizing alone falls short. A register
whose setup slack is still under 15 ps after the ECO's sizing gets a
``BUFx2`` (RVT) in front of its clock pin, about 30 ps at SS and 17 ps at FF,
if the paths that it launches keep 100 ps of setup slack and its D input
keeps 25 ps of hold slack. Port registers keep their clock. The hold repair
that follows mends the other inputs, such as the scan input, and keeps the
5 ps setup margin. Both steps run again while new registers fall under 15 ps.

Stage margins
-------------

Each stage before routing predicts the routed, extracted setup slack by its
own slack less a margin. The margin of a stage is its worst optimism over the
1,000 worst routed endpoints, less the 15 ps that the specification allows,
so that with it no endpoint is more than 15 ps optimistic. ``make correlate``
measures the optimism of the placed, clock-tree and global-route databases
against the final database (or another routed, extracted database that
``PD_FINAL_ODB`` and ``PD_FINAL_SPEF`` name), and fails when an endpoint is more optimistic
than its stage's margin allows. You use the table to judge a change at an
early stage: a change whose placement slack less the placement margin is
negative will not close at sign-off without repair. The flow's own repairs
aim at fixed margins (10 ps at the tree and at global route), not at this
table, so that a run's repair effort does not depend on the last run's
figures. Slew and load repair at global route keeps 10% below the Liberty
limits, as the ECO's repair on the extracted wires does. The ECO repairs the
nets that it changes on placement estimates, and their routes come out
longer (signoff-3: +5.0 ps estimated, -5.3 ps extracted), so a last stage
(``make eco-vt``) extracts the ECO's database again and repairs setup (5 ps
margin) and slew by threshold-voltage swaps alone, which move no wire and
keep that extraction valid. It makes the swaps on a fresh copy of the routed
database, since in its own session, where the incremental global router
watches the block, every net of a swapped cell lost its wires (signoff-5),
and it fails if the copy then has a net without wires that it did not have
before. Placement estimates also read the ECO's long new wires fast (up to
twice as fast as extracted above 100 ps on signoff-4's ECO), so every net
whose pins the ECO changed is repaired a second time with a 100 um wire
limit. The ECO's routing runs each attempt in a session of its own: an
attempt that stops on a pin without an access point (DRT-1231) names the
cell, and the next routes that cell's nets from scratch.

The margins are the envelope of three runs. In signoff-1 the optimism was
measured against the final database; in signoff-3 against the routed,
extracted database before the ECO (``5_2_route.odb`` with the flow's
extraction), whose netlist is that of global route, so that the ECO's own
repair does not count as optimism. On signoff-3 the margins of signoff-1
held at global route (worst +48.9 ps, none over 15 ps with 58) and fell
short by 5.0 ps at placement and 2.4 ps at the clock tree (14 and 6
endpoints over), so those two margins rose to signoff-3's figures. Run
signoff-4, which did not set them, checked the envelope against its final
database: worst optimism +270.3 ps at placement, +82.4 ps at the clock tree
and +33.3 ps at global route (means +46.5, +12.7 and -2.5 ps), none over
15 ps with its margin.

Run signoff-11, the first on the RTL with the flush and dispatch changes,
measured against its final database +229.3 ps at placement and +12.9 ps at
global route, within their margins, but +114.1 ps at the clock tree, where 6
endpoints of ``sched.dispatch.entry_syndrome`` were more than 15 ps over the
margin of 85 ps. Their worst path had +192.2 ps at the clock tree, +89.1 ps
at global route and +78.2 ps routed. Most of the loss comes at global route,
where the path's shared tail (an ``OA211x2`` that drives the next row's
syndrome select) carried 24.8 fF against 12.7 fF on placement estimates, and
the select buffers of ``sched.xbar.read_group_pipe`` (``BUFx2``, fanout 10)
read 80 to 100 ps of slew. The clock-tree margin therefore rose to 100 ps,
signoff-11's worst less 15 ps. The placement and global-route margins stand.
Run signoff-12 is an ECO of signoff-11's routed database, so its placement,
clock-tree and global-route databases are signoff-11's, and its check of the
new margin is not independent of the run that set it.

.. list-table:: Stage margins (ps)
   :header-rows: 1

   * - stage
     - margin
     - signoff-1 worst optimism
     - signoff-3 worst optimism (mean)
     - signoff-11 worst optimism (mean)
   * - placement
     - 256
     - +265.4 ps at ``ingress.pin_data[9]``
     - +271.0 ps at ``ingress.pin_data[52]`` (+47.3)
     - +229.3 ps at ``ingress.pin_data[113]`` (+43.1)
   * - clock tree
     - 100
     - +96.3 ps at ``colsyn.eng_done``
     - +99.4 ps at ``sched.dispatch.entry_nonzero[47]`` (+13.9)
     - +114.1 ps at ``sched.dispatch.entry_syndrome[690]`` (+8.6)
   * - global route
     - 58
     - +72.5 ps at ``colsyn.eng_done``
     - +48.9 ps at ``sched.dispatch.entry_nonzero[33]`` (-1.2)
     - +12.9 ps at ``sched.dispatch.entry_syndrome[1138]`` (-15.0)

Line-idle ECO
-------------

The rule of the Flush section by which a line counts as stopped changed after
the layout was frozen, and the change reaches the layout as an ECO on the
frozen final database. The RTL in ``rtl/`` is the frozen RTL and still builds
that database. ``eco/line_idle.patch`` holds the change to the RTL and the
bench, which make applies to a copy in ``build/eco/src``, and
``eco/line_idle.tcl`` changes the frozen final database to match it.

The patch adds one clear term to the ingress's count of idle cycles, the
input buffer holding beats. Every other case keeps the old next state, so the
next state of each count register becomes its old next state AND
``buffer_empty``. The script inverts the QN output of
``ingress.buffer_empty`` once (``INVx2``) and puts an ``AND2x2`` in front of
the D pin of each of the eight ``ingress.idle_count`` registers. It places
the nine cells beside their registers with every other cell locked, and the
flow's ECO routing, threshold-voltage and finishing stages then run on the
result in ``build/eco``, as they do on the frozen database.
``signoff/scd_eco.toml`` judges the result with the same limits, against the
patched RTL and its synthesis, and its ``[frozen]`` table holds the ports,
pins, outline, clock tree and the place of every cell of the frozen layout.
``make signoff`` builds the frozen database and then the ECO, and signs off
the ECO's. ``make signoff-frozen`` signs off the frozen layout alone.

Scan
====

Every flop except the synchronizers becomes a scan flop (``SDFH``) after
synthesis. The RTL leaves ``scan_in`` unused and ties ``scan_out`` to zero. The
flops are stitched into 8 chains by location after global placement, from
``scan_in[k]`` to ``scan_out[k]``, about 2,250 flops each. A ``DLLx1`` lockup
latch stands wherever a chain passes from one clock to the other. Synchronizer
and reset-synchronizer flops stay out of the chains. With ``test_mode`` = 1
each reset synchronizer passes its reset pin straight through, so that the
tester controls the resets, and every clock gate is enabled.

``scan_en`` reaches the 18,039 scan-enable pins through a tree that the
placement stage builds before repair (``flow/scan_enable.tcl``): a
``BUFx6f`` leaf buffer for the flops of each 10 um square (493 leaves), a
``BUFx12f`` branch buffer for the leaves of each 40 um square (46 on the
placement of commit bd445a5) and a ``BUFx12f`` trunk buffer for the
branches of each 80 um square (15), each at the centre of its loads; repair
buffers only the net from the port buffer to the trunks. In signoff-3, with
repair building every level above the leaves, one net drove 17 leaf inputs
spread over 46 x 52 um from a buffer at one corner, and routed on M2 to M4
(166 um) its far inputs read 348 ps at SS and 360 ps at FF against the
320 ps limit. On the placed database of bd445a5 no leaf-input net reaches
more than 42 um from its driver (estimated 73 ps at SS), against 116 um
(232 ps) before.


Sizing
======

``NUM_SLICES`` was to be set after trial synthesis to bring the instance
count nearest 48,000, the plan's estimate. The table gives the counts of the
trial synthesis at each value (ORFS synthesis at the slow corner, before scan
and repair). Every value is far above the estimate, because most of the logic
lies outside the slices: the syndrome banks, data ports, ingress, flip queue
and dispatch hold about 14,000 of the 18,800 flops, and a slice adds only about
16,000 cells.

``NUM_SLICES`` = 3 is built. Two slices would come nearest the estimate, but
they cut the strong line rate to about 100 Gb/s, and with in-order dispatch a
mixed-mode block time of about 640 cycles breaks the 3,076-cycle latency bound
of that mode. Four slices give about 155,000 cells, more than the sign-off size
bar of 1.5 times the planned 96,000.

.. list-table:: Instance counts after synthesis
   :header-rows: 1

   * - ``NUM_SLICES``
     - Standard cells
     - Flops
     - Macros
   * - 2
     - |cells_slices_2|
     - |flops_slices_2|
     - 18
   * - 3
     - |cells_slices_3|
     - |flops_slices_3|
     - 18
   * - 4
     - |cells_slices_4|
     - |flops_slices_4|
     - 18

The RTL is frozen at the commit that gives the write mask and the update
delta their resets (run synth-3), and the outline of the Floorplan section is
frozen with it. A later change to the RTL needs a reason from a report, a
review or a failing test.

.. |ber_full_rate| replace:: 1e-3
.. |cells_slices_2| replace:: 119,719
.. |cells_slices_3| replace:: 136,618
.. |cells_slices_4| replace:: 155,291
.. |flops_slices_2| replace:: 17,476
.. |flops_slices_3| replace:: 18,787
.. |flops_slices_4| replace:: 20,384
