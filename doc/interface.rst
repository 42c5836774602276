=====================
Polmont-SCD interface
=====================

``scd`` has a credit-returned ingress from the inner soft decoder on the west
edge, a valid/ready egress to the client framer on the east edge, and an APB4
slave with the clock, reset and test pins on the south edge. The ingress and
the egress run on the core clock ``clk`` (1.0 GHz), and the APB slave runs on
``pclk`` (100 MHz), which is asynchronous to ``clk``. The only parameter is
``NUM_SLICES`` (2 to 4, default 3). A 2-slice build lacks the first-beat rule
of the specification, so its strong-mode latency is ``7T - 512`` (3,978 cycles
at a block time ``T`` of 640), over the 2-slice bound of 3,960 cycles, and its
mixed mode misses the 3,076 cycles of the other modes. The code, the schedule
and the budgets are given in *Polmont-SCD specification*.


Ports
=====

Input and output delays are given against the clock of the port. Both resets
are active low, and every other port is active high.

.. list-table::
   :header-rows: 1

   * - Name
     - Width
     - Direction
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - 1.000 ns period
     - core clock
   * - ``rst_n``
     - 1
     - in
     - async
     - asynchronous assert
     - core reset, active low
   * - ``ing_data``
     - 128
     - in
     - ``clk``
     - 650 ps input delay
     - beat of coded line
   * - ``ing_valid``
     - 1
     - in
     - ``clk``
     - 650 ps input delay
     - ``ing_data`` holds a beat
   * - ``ing_sync``
     - 1
     - in
     - ``clk``
     - 650 ps input delay
     - the beat is beat 0 of a block
   * - ``ing_credit``
     - 1
     - out
     - ``clk``
     - 650 ps output delay
     - one credit returned in each cycle it is high
   * - ``egr_data``
     - 128
     - out
     - ``clk``
     - 450 ps output delay
     - payload word
   * - ``egr_valid``
     - 1
     - out
     - ``clk``
     - 450 ps output delay
     - ``egr_data`` holds a word
   * - ``egr_ready``
     - 1
     - in
     - ``clk``
     - 450 ps input delay
     - the framer takes the word
   * - ``pclk``
     - 1
     - in
     -
     - 10.0 ns period
     - APB clock
   * - ``presetn``
     - 1
     - in
     - async
     - asynchronous assert
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - 1 each
     - in
     - ``pclk``
     - 4 ns input delay
     - APB4 control
   * - ``paddr``
     - 12
     - in
     - ``pclk``
     - 4 ns input delay
     - byte address
   * - ``pwdata``
     - 32
     - in
     - ``pclk``
     - 4 ns input delay
     - write data
   * - ``pstrb``
     - 4
     - in
     - ``pclk``
     - 4 ns input delay
     - byte strobes of a write
   * - ``pprot``
     - 3
     - in
     - ``pclk``
     - 4 ns input delay
     - ignored
   * - ``prdata``
     - 32
     - out
     - ``pclk``
     - 4 ns output delay
     - read data
   * - ``pready``
     - 1
     - out
     - ``pclk``
     - 4 ns output delay
     - the access completes
   * - ``pslverr``
     - 1
     - out
     - ``pclk``
     - 4 ns output delay
     - the access ends with an error
   * - ``scan_en``
     - 1
     - in
     - static
     - case analysis
     - scan shift enable
   * - ``test_mode``
     - 1
     - in
     - static
     - case analysis
     - test enable of every clock gate, reset synchronizer bypass
   * - ``scan_in``
     - 8
     - in
     - ``clk``, ``pclk`` in ``shift``
     - 3 ns input delay in ``shift``
     - scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - ``clk``, ``pclk`` in ``shift``
     - 3 ns output delay in ``shift``
     - scan chain outputs

The ingress, egress and APB delays apply in both modes. In ``shift`` both
clocks run at 100 MHz and are timed as one clock. Every input is driven by a
``BUFx4_ASAP7_75t_L`` and every output drives 10 fF, which stands for the wire
to the neighbouring block. ``scan_en`` and ``test_mode`` are held
constant in each mode (0 in ``func``, 1 in ``shift``).


Ingress
=======

Credits
-------

The ingress holds an 8-beat input buffer. The sender keeps a count of credits,
adds one for each cycle in which ``ing_credit`` is high, and sends a beat
(``ing_valid`` high) only when it holds a credit, spending one. Each beat that
leaves the buffer returns its credit, so the sender has at most 8 beats in
flight. A beat that arrives with the buffer full is dropped and counted in
OVERFLOW. A sender that sends its beat in the first or second cycle after a
cycle with ``ing_credit`` high keeps one beat a cycle, 512 cycles a block. One
cycle later gives 513.75 cycles a block.

The sender's credit count must be reset to zero by the same ``rst_n`` as the
core. After the internal core reset ends (two or three ``clk`` edges after
``rst_n`` rises), the ingress waits 16 cycles and then returns 8 initial
credits, one a cycle. The sender must have left reset, with a count of zero, no
later than 16 cycles after ``rst_n`` rises, or it loses initial credits.

Sync and framing
----------------

``ing_sync`` is sampled only with ``ing_valid``. It is high on beat 0 of every
block and low on the 511 beats that follow.

* After a core reset the ingress drops every beat before the first beat with
  ``ing_sync`` high and returns their credits.
* ``ing_sync`` high on a beat that is not beat 0 is a framing error. The
  partial block is abandoned, and a new block starts at this beat.
* ``ing_sync`` low on the beat that should be beat 0 is a framing error. The
  ingress loses sync and drops beats, returning their credits, until the next
  beat with ``ing_sync`` high, where a new block starts.

Each framing error is counted once in FRAMING. The block that starts after a
framing error is not decoded against its predecessor, and STATUS bit 2 shows
whether the ingress is in sync.

Rate mode of a block
--------------------

A block takes the mode that the core's copy of CTRL holds in the cycle in which
its beat 0 leaves the input buffer. To give a block a known mode, write CTRL,
wait until STATUS bit 3 reads 0, and only then send beat 0 of the block.


Egress
======

A word is transferred in every cycle in which ``egr_valid`` and ``egr_ready``
are both high. Once ``egr_valid`` is high it stays high, with ``egr_data``
unchanged, until the word is transferred. ``egr_valid`` never depends on
``egr_ready`` in the same cycle, and the framer can change ``egr_ready`` in any
cycle. With ``egr_ready`` held high the egress can send one word a cycle.

The egress carries no block marker. Blocks leave in the order they arrived,
each as 456 (strong), 474 (weak) or 465 (mixed) words, and the framer counts
words by the mode of each block. After a core reset the first word is the first
word of the first block received after the reset.


APB
===

The slave follows APB4. Addresses are decoded from ``paddr[11:2]``, and
``pprot`` is ignored. A write changes only the bytes whose ``pstrb`` bits are
set. ID, CAP and STATUS are answered from the APB side and complete without
wait states, also while the core is in reset. A write to one of them is
ignored and completes without wait states or error.

CTRL, CMD and the counter snapshot are core registers. Every access to one of
them, read or write, is carried to the core by a four-phase handshake and
completes when the core acknowledges it. That takes 3 wait states, or 4 when
the previous handshake is still closing. STATUS bit 3 reads 1 while a handshake
is in flight. A read of CTRL returns the core's copy of the mode.

An access ends with ``pslverr`` in these cases, and a write then changes
nothing:

* an unmapped address,
* CTRL, CMD or a counter snapshot while the core is in reset (STATUS bit 0
  reads 1),
* a write of mode 3 to CTRL.

A read that ends with ``pslverr`` returns zero. Four accesses to core
registers carry nothing to the core, so they run no handshake and complete
without wait states: a read of CMD, which returns zero, a write to a counter
snapshot, which is read-only and ignored, a write to CTRL or CMD with
``pstrb[0]`` low, which changes nothing since every field lies in byte 0, and a
write of mode 3 to CTRL with ``pstrb[0]`` set, which ends with ``pslverr``.
While the core is in reset they end with ``pslverr`` like every other access to
a core register.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Held in
     - Reset value
   * - 0x000
     - ID
     - RO
     - APB side
     - 0x5343_4401
   * - 0x004
     - CAP
     - RO
     - APB side
     - 0x000C_0650 + ``NUM_SLICES`` (0x000C_0653 for 3 slices)
   * - 0x008
     - CTRL
     - RW
     - both sides
     - 0x0000_0000
   * - 0x00C
     - CMD
     - WO
     - core
     - reads 0
   * - 0x010
     - STATUS
     - RO
     - live
     - see the fields
   * - 0x020
     - BLOCKS_IN
     - RO
     - core
     - 0
   * - 0x024
     - BLOCKS_OUT
     - RO
     - core
     - 0
   * - 0x028
     - WORDS_OUT
     - RO
     - core
     - 0
   * - 0x02C
     - FLIPS
     - RO
     - core
     - 0
   * - 0x030
     - FAILS
     - RO
     - core
     - 0
   * - 0x034
     - FRAMING
     - RO
     - core
     - 0
   * - 0x038
     - OVERFLOW
     - RO
     - core
     - 0

Every other address in the 4 KB range is unmapped.

.. list-table:: Fields
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Reset
     - Meaning
   * - ID
     - [31:0]
     - id
     - 0x5343_4401
     - "SCD", version 1
   * - CAP
     - [3:0]
     - slices
     - ``NUM_SLICES``
     - number of algebraic slices
   * - CAP
     - [7:4]
     - window
     - 5
     - window blocks
   * - CAP
     - [15:8]
     - data_macros
     - 6
     - data macros
   * - CAP
     - [23:16]
     - syndrome_macros
     - 12
     - syndrome macros
   * - CAP
     - [31:24]
     -
     - 0
     - zero
   * - CTRL
     - [1:0]
     - mode
     - 0
     - rate mode (0 strong, 1 weak, 2 mixed, 3 rejected)
   * - CTRL
     - [31:2]
     -
     - 0
     - zero, writes ignored
   * - CMD
     - [0]
     - flush
     -
     - 1 requests a flush
   * - CMD
     - [1]
     - snapshot
     -
     - 1 copies the counters into the snapshot
   * - CMD
     - [2]
     - clear
     -
     - 1 clears the counters
   * - STATUS
     - [0]
     - core_reset
     - live
     - the core is in reset
   * - STATUS
     - [1]
     - flush_busy
     - live
     - a flush is in progress: 1 from the flush command until the flush ends,
       also while the flush waits for the ingress
   * - STATUS
     - [2]
     - in_sync
     - live
     - the ingress is in sync
   * - STATUS
     - [3]
     - handshake_busy
     - live
     - a handshake to the core is in flight
   * - STATUS
     - [5:4]
     - block_mode
     - live
     - mode of the last block started
   * - STATUS
     - [31:6]
     -
     - 0
     - zero

The live STATUS fields read 0 after a core reset, except bit 0, which reads 1
while the core is in reset.

Counters
--------

The counters are 32 bits wide, live in the core and wrap. You read them by
writing the snapshot bit of CMD and then reading the snapshot registers, which
hold their values until the next snapshot.

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
   * - BLOCKS_IN
     - blocks completed by the ingress (abandoned blocks are not counted)
   * - BLOCKS_OUT
     - blocks released to the egress
   * - WORDS_OUT
     - payload words transferred at the egress pins
   * - FLIPS
     - data flips written into the data macros
   * - FAILS
     - row decodes that failed, every attempt counted
   * - FRAMING
     - framing errors
   * - OVERFLOW
     - beats dropped because the input buffer was full


Resets
======

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is
asserted asynchronously and released into its domain through a synchronizer.
Both clocks must run while either reset is low. No port accepts a transfer
while the logic behind it is in reset.

Core reset alone
----------------

``ing_credit`` and ``egr_valid`` are low from the first ``clk`` edge after
``rst_n`` falls until the core leaves reset. A word transferred at that edge
belongs to the lost block. While the core is in reset, an access to CTRL, CMD
or a counter snapshot ends with ``pslverr``. The reset
clears the window, so the blocks held in it and the block being sent are lost.
It also clears the input buffer, the counters and their snapshot, a flush in
progress and the core's copy of the mode, which becomes 0 (strong). CTRL reads
that copy, so after ``rst_n`` alone it reads 0 and you must write it again to
use a mode other than strong. A handshake in flight when ``rst_n`` asserts is
abandoned. An access is decided at the ``pclk`` edge that ends its setup phase.
An access decided after ``rst_n`` falls ends with ``pslverr`` if it is decided
at the fourth ``pclk`` edge of the reset or later, or is still in progress at
that edge. An access that runs a handshake still ends with ``pslverr`` when
decided earlier, because the core never acknowledges it. One decided before the reset can complete either way,
because the core may have acknowledged it already, and a value that it wrote
is then cleared by the reset. The macro contents are not
cleared, and the first block after the reset is not decoded against its
predecessor.

After ``rst_n`` rises, STATUS bit 0 falls within |core_ready_pclk| ``pclk``
cycles. An access to a core register ends with ``pslverr`` while that bit reads
1 and completes normally after it falls. An access decided at the first or
second ``pclk`` edge after ``rst_n`` rises ends with ``pslverr``, one decided at
the fifth edge or later is served, and one decided at the third or fourth edge
can see either.

APB reset alone
---------------

While ``presetn`` is low or its synchronized reset is active, the slave accepts
no access (``pready`` and ``pslverr`` low, ``prdata`` zero). The APB registers
take their reset values. The core keeps its configuration and goes on
decoding, and its counters and snapshot are kept, so CTRL still reads the
core's mode after the reset. A request that the APB side had already raised
when ``presetn`` asserts is executed exactly once, and one not yet raised is not
executed. An access whose setup phase falls in the first ``pclk`` cycle after
``presetn`` rises is held with ``pready`` low until the synchronized reset ends
and then completes normally.

Minimum reset lengths
---------------------

Each reset must be long enough to clear every synchronizer, handshake and
pipeline behind it.

* ``rst_n`` must stay low until the APB side has seen the core reset through
  its synchronizer and ended any handshake in flight, and until the request
  that it then holds low has crossed back to the core, so that the core never
  leaves reset with a stale request. That takes |rst_n_min_pclk| ``pclk``
  periods plus |rst_n_min_clk| ``clk`` periods (34 ns in ``func``, 70 ns in
  ``shift``). The core sets its in-reset flag within one ``clk`` period and the
  flag reaches the APB side within two ``pclk`` periods. The APB side drops its request
  within three ``pclk`` periods, and the drop crosses back within four ``clk``
  periods, before the core's first edge out of reset.
* ``presetn`` must stay low until the request that the reset drops has
  crossed to the core and the core's acknowledge has returned low to the APB
  side, so that the first write after the reset starts a clean handshake. That
  takes |presetn_min_pclk| ``pclk`` periods plus |presetn_min_clk| ``clk``
  periods (25 ns in ``func``, 70 ns in ``shift``). The request falls within one
  ``pclk`` period, the core drops its acknowledge within four ``clk`` periods,
  and the APB side sees it low within a further three ``pclk`` periods and one
  ``clk`` period. The reset synchronizer holds the APB side in reset for two
  ``pclk`` periods after ``presetn`` rises, so ``presetn`` itself needs two
  ``pclk`` periods less than that sum.

When both resets are applied, each must meet its own minimum, and they can
start and end in any order.


Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - counter event and clear in the same core cycle
     - the counter holds the number of events of that cycle after it
   * - counter event and snapshot in the same core cycle
     - the snapshot takes the count before that cycle, so the event appears in
       the next snapshot
   * - snapshot and clear in one CMD write
     - the snapshot takes the counters before the clear
   * - access to a core register while a handshake is closing
     - ``pready`` is held low one cycle longer, then the access runs its own
       handshake
   * - flush requested while a flush is busy
     - no further effect
   * - flush and arriving traffic
     - the flush waits until the ingress is between blocks, so a block being
       received completes and is flushed with the others. An ingress out of
       sync is between blocks, so the flush runs at once. Once the input
       buffer has been empty with no beat arriving for |flush_idle_clk|
       cycles, counted from the last beat and also before the flush is
       written, a waiting flush abandons the partial block without a framing
       count, and the block gives no payload. A framing error
       while the flush waits abandons the old block, and the flush waits for
       the block that starts at that beat. The ingress then returns no credit
       and takes no beat from its buffer until STATUS bit 1 falls. Beats sent
       on credits the sender already held wait in the buffer and start the
       first block after the flush, which is not decoded against its
       predecessor. Beats of an abandoned block that arrive later have no
       ``ing_sync``, so the first of them counts one framing error and they
       are dropped until the next ``ing_sync``
   * - mode change and block start
     - a block takes the mode in the core's copy of CTRL when its beat 0 leaves
       the input buffer
   * - core reset and an access to a core register
     - ``pslverr``, and a write changes nothing
   * - core reset and traffic at the pins
     - ``ing_credit`` and ``egr_valid`` are low from the first ``clk`` edge
       after ``rst_n`` falls, and a word transferred at that edge belongs to
       the lost block. Beats that arrive during the reset are dropped

.. |core_ready_pclk| replace:: 5
.. |flush_idle_clk| replace:: 256
.. |rst_n_min_clk| replace:: 4
.. |rst_n_min_pclk| replace:: 3
.. |presetn_min_clk| replace:: 5
.. |presetn_min_pclk| replace:: 2
