Lampung-BIST interface
======================

Lampung-BIST tests the array of a 2-bit-per-cell NAND flash die. You start a
test over the register ring. The engine then asks the array controller for
senses and page reads over ``ac_*``, takes the returned pages on four page
streams, one per plane, and writes its results into tables that you read back
over the ring. This document gives everything that can be seen at the ports
and registers, and is the reference for the testbench and the reference model.

All multi-bit fields are unsigned unless marked signed. Signed fields are
two's complement. Cycle numbers count rising edges of the clock named.

Revisions
---------

The engine ships in three revisions. Each contains the one before it.

.. list-table::
   :header-rows: 1

   * - Revision
     - Adds
   * - base
     - The engine as described here without the marked fields
   * - eco1
     - Spare exclusion: ``LIMIT[16]`` (``SPARE_EXCLUDE``)
   * - final
     - Valley margin: ``MARGIN[7:0]``, ``WIDEN_START`` (``MARGIN[15:8]``),
       ``VALLEYS[26:24]`` and the level flags in page record bits 39:37

A field marked eco1 in the register map or a record exists in eco1 and final,
and one marked final only in final. In a revision without it, the field reads
0 and ignores writes. With ``LIMIT[16]`` and ``MARGIN`` at 0, eco1 and final
behave exactly as the base, cycle for cycle.

``ID`` is the same in every revision. To tell the revisions apart, write
``LIMIT`` with bit 16 set and ``MARGIN`` with 1 while the engine is idle and
read both back: bit 16 reads 1 from eco1 on, and ``MARGIN`` reads 1 only in
final. Restore both afterwards.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``N_LANES``
     - 4
     - Plane lanes built, 2 to 4
   * - ``SCAN_CHAINS``
     - 24
     - Scan chains, K
   * - ``RING_NODE``
     - ``4'h5``
     - Node address on the register ring

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 125 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 20 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``pgP_vld``
     - in
     - 1
     - ``clk``
     - Page stream P (P = 0 to 3) carries a word in this cycle
   * - ``pgP_col``
     - in
     - 7
     - ``clk``
     - Column index of the word, 0 to 127
   * - ``pgP_dat``
     - in
     - 512
     - ``clk``
     - Page word. Bit i of column c is page bit 512c + i
   * - ``ac_req``
     - out
     - 1
     - ``clk``
     - Command request to the array controller
   * - ``ac_cmd``
     - out
     - 48
     - ``clk``
     - Command, valid while ``ac_req`` is high
   * - ``ac_ack``
     - in
     - 1
     - ``clk``
     - Command accepted, a one-cycle pulse
   * - ``ring_in_vld``
     - in
     - 1
     - ``ring_clk``
     - Ring byte valid
   * - ``ring_in_dat``
     - in
     - 8
     - ``ring_clk``
     - Ring byte
   * - ``ring_out_vld``
     - out
     - 1
     - ``ring_clk``
     - Ring byte valid, to the next node
   * - ``ring_out_dat``
     - out
     - 8
     - ``ring_clk``
     - Ring byte, to the next node
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, 0 in functional mode. Bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - K
     - ``clk``, ``ring_clk``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - K
     - ``clk``, ``ring_clk``
     - Scan chain outputs

Every output is driven from a register. The scan chains are stitched after
synthesis, so ``scan_out`` is tied low in the RTL. Chains 0 to K-2 are in the
``clk`` domain and chain K-1 is in the ``ring_clk`` domain.

Resets
------

Each reset is synchronized into its own domain by two flip-flops, on
assertion as well as on release, so every register of a domain enters and
leaves reset on the same clock edge. The core reset is also synchronized into
the ring domain, so that the ring node can answer with an error while the core
is in reset. In ``test_mode`` the synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 4 cycles of ``clk`` and 4 of ``ring_clk``
     - Stops the engine, clears the registers and tables' pointers, lowers
       ``ac_req`` and clears ``ac_cmd`` on one edge. Ring accesses return an
       error status until the reset has ended. The controller can still take
       a command on the two edges on which ``ac_req`` is high while
       ``ac_ack`` is ignored, and the reset does not withdraw commands that
       the controller has accepted. Start the next test only after the
       controller has finished or abandoned them.
   * - ``ring_rst_n``
     - 4 cycles of ``ring_clk`` and 4 of ``clk``
     - Clears the ring node and the ring side of the access handshake and
       lowers ``ring_out_vld`` and ``ring_out_dat`` on one edge. The engine
       keeps running. An access that had already reached the core completes
       there, and its response is dropped.

Both clocks must run for the minimum length of either reset. While a reset is
in effect, its domain's inputs are ignored: page words and ``ac_ack`` during a
core reset, ring bytes during a ring reset. A reset takes effect on the second
rising edge of its clock after the reset input falls, and ends on the second
rising edge after it rises. The output registers (``ac_req``, ``ac_cmd``,
``ring_out_vld``, ``ring_out_dat``) load their cleared value together on the
third edge, so the fourth edge is the first to sample them clear. Inputs are
accepted from the third edge after the reset input rises, so a page word, an
``ac_ack`` or the first byte of a ring packet sampled on that edge is taken
normally. Both resets may be asserted together, in any order and overlap.

From power-up the state is arbitrary until a reset has taken effect, so the
outputs of a domain are defined only from the fourth edge after its reset
input first falls. The die must hold the array controller and the ring in
reset, or ignore these outputs, until then.

The register contents and tables after a core reset are given in the register
map. The contents of the SRAMs are not cleared; only their record counts are.

Array controller port
---------------------

Handshake
~~~~~~~~~

The engine raises ``ac_req`` with a command on ``ac_cmd``, and holds both
until the controller accepts. The controller accepts by driving ``ac_ack``
high for exactly one cycle while ``ac_req`` is high. The command transfers on
the edge that samples ``ac_ack`` high. ``ac_req`` falls on the next edge, so
the controller sees it high for one more edge and must not acknowledge it
again. The next command raises ``ac_req`` no earlier than the edge after that.
A high ``ac_ack`` while ``ac_req`` is low is ignored.

A time-out (see Block end) withdraws a waiting request: ``ac_req`` falls
without waiting for ``ac_ack``, and is sampled high on two more edges after
the last edge whose acknowledge counts. An ``ac_ack`` sampled on an edge that
still samples ``ac_req`` high transfers the command, whose pages the engine
drops, and ``ac_req`` may then be low on the next edge.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47:44
     - opcode
     - 1 level sense, 2 page read, 3 bad-block mark
   * - 43:40
     - planes
     - One bit per plane addressed
   * - 39:30
     - block
     - Block address
   * - 29:22
     - wordline
     - Word line in the block
   * - 21
     - page
     - 0 lower page, 1 upper page. 0 in a level sense
   * - 20:19
     - level
     - Level sense: 0 read level A, 1 B, 2 C. Otherwise 0
   * - 18:11
     - offset0
     - Signed read offset. Level sense: of its level. Lower page read: of
       level B. Upper page read: of level A
   * - 10:3
     - offset1
     - Signed read offset of level C in an upper page read, otherwise 0
   * - 2:0
     -
     - 0

A level sense reads the word line at one read level: a cell reads 1 when its
threshold voltage lies below the level's read voltage plus the offset, so the
number of ones never falls as the offset rises. A page read returns the lower
or upper page. A bad-block mark records the block as bad in each plane of its
mask and returns no data; its word line, page, level and offsets are 0.

For every level sense and page read, the controller returns one page of 128
words on the stream of each plane in the mask, in column order 0 to 127. The
pages of successive commands arrive in command order. The first word of a page
arrives at least 32 cycles after the acknowledge of its command, and a page
may follow the previous page on the same stream with no idle cycle. The engine
has at most two data commands outstanding (acknowledged, with a page still to
come on some plane of its mask).

Page streams
------------

The streams also carry customer reads while the engine is idle. A lane
therefore accepts words only inside a page window. The window of a lane opens
when a data command that includes the lane's plane is acknowledged, and stays
open while any such command's page is still outstanding. A page ends with the
accepted word whose column is 127, and the window closes when no page is
outstanding. Words outside a window are dropped without an error. Each input
bit is gated by the lane's registered window bit, so customer reads do not
toggle the input registers.

Inside a window, the first word of a page must have column 0, and each later
word the previous column plus 1. A word with any other column is a protocol
error: it is accepted and counted, the page goes on, and the page's record and
the status register flag the error. A page with a missing column therefore
still ends at column 127, and a page without column 127 runs on into the next
page's words.

Counts
~~~~~~

For each page a lane counts:

- ones, the number of 1 bits in its accepted words (17 bits);
- fails, the number of bits that differ from the expected pattern (17 bits);
- the codeword sums. Codeword c holds columns 16c to 16c + 15. A running sum
  of the word fail counts restarts at each word whose column is a multiple of
  16, and codeword ``col[6:4]`` fails when its running sum exceeds ``LIMIT``.
  The number of failing codewords is 0 to 8;
- the worst codeword, the one whose running sum reached the largest value
  first, with that value; codeword 0 with value 0 when the page has no fails.

Expected pattern
~~~~~~~~~~~~~~~~

The expected page is a sequence s[t], t = 0, 1, ..., from a linear feedback
shift register with the primitive trinomial x^521 + x^32 + 1::

    s[t + 521] = s[t + 32] XOR s[t]

The first 521 bits s[0] to s[520] are the page's start state. Accepted word j
of the page (j = 0, 1, ...) is compared with s[512j] to s[512j + 511], bit i
with s[512j + i]. After a protocol error the comparison therefore follows
word order, not column.

The start state is expanded from a 32-bit page key by a mixing function, so
that pages whose addresses differ in any bits, such as the two pages of one
cell, get unrelated patterns::

    key = SEED XOR {11'b0, plane[1:0], block[9:0], wordline[7:0], page}

    w(i) = fmix32(key + i * 32'h9E3779B9), i = 0 to 16, sums modulo 2^32

    s[32i + b] = bit b of w(i), for 32i + b < 521

with the 32-bit finalizer of MurmurHash3::

    fmix32(h): h ^= h >> 16; h *= 32'h85EBCA6B; h ^= h >> 13;
               h *= 32'hC2B2AE35; h ^= h >> 16

Products are modulo 2^32. A lane expands the start state of the next page
while the current page streams.

Spare exclusion (eco1)
~~~~~~~~~~~~~~~~~~~~~~

Set ``SPARE_EXCLUDE`` (``LIMIT[16]``) to leave the last 1 KB of each page
(columns 112 to 127, codeword 7) out of the codeword limit. Each word whose
column has ``col[6:4]`` = 7 then enters the running sum as a word without
fails: column 112 still restarts the sum, and the word adds 0.
Codeword 7 never fails and is never the worst codeword, also when a protocol
error carries a running sum into a word of columns 113 to 127. So:

- the number of failing codewords is 0 to 7, and a page is uncorrectable, and
  retried, only for codewords 0 to 6;
- the worst codeword and its count come from codewords 0 to 6, and are
  codeword 0 with 0 when these have no fails;
- the page fail count (page record 15:0, failing-page record 32:17) still
  counts every fail bit of the page, spare area included.

The exclusion follows the column that arrives with the word, so after a
protocol error it applies to the words sent as columns 112 to 127. Ones
counts, and so the valley search, are not affected.

Register ring
-------------

Packets
~~~~~~~

A packet is seven bytes on seven consecutive ``ring_clk`` cycles with
``ring_in_vld`` high. Packets may follow each other with no idle cycle.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - Header: node address in bits 7:4, code in bits 3:0
   * - 1, 2
     - Register address, bits 15:8 then 7:0
   * - 3 to 6
     - Data, bits 31:24 first

.. list-table::
   :header-rows: 1

   * - Code
     - Packet
   * - ``4'h1``
     - Write request: data is written to the address
   * - ``4'h2``
     - Read request: data bytes are ignored
   * - ``4'h8``
     - Response: write done, data 0
   * - ``4'h9``
     - Response: read done, with the data
   * - ``4'hC``
     - Response: error, data 0

The node consumes each write or read request whose header carries
``RING_NODE`` and answers it with one response packet carrying ``RING_NODE``,
the request's address and the response code. Every other packet passes
through unchanged, one ``ring_clk`` cycle later. The node takes one access at
a time: a request for it that arrives while it still has an access or a
response pending passes through unchanged, so you see your own request come
back. Responses are sent as soon as no passing packet is half sent and the
pass-through buffer holds at most one byte. Passing packets wait in that buffer
(eight bytes) while a response is sent, and the buffer drains in the next idle
cycles of ``ring_in_vld`` and while the node takes a request of its own, so a
response never waits for an idle cycle. The latency through the node can grow
to eight cycles, and no byte is dropped.

Access handshake
~~~~~~~~~~~~~~~~

Registers and tables live in the ``clk`` domain. The node passes each access
to the core through a four-phase handshake, with two-flop synchronizers in
each direction. The address, write data and read data holding registers have
no reset, and the ring side changes them only while the handshake is idle.
The core side reports its state in a two-bit Gray code (idle, busy, done,
clearing), so the ring side knows when the core has finished. After its reset
the core side starts an access only on a request that it has seen rise.

The response code follows these rules, in order:

1. The core is in reset, or goes into reset before the access completes:
   error.
2. No completion within 64 ``ring_clk`` cycles (``clk`` stopped): error. The
   ring side then keeps its request raised and its holding registers
   unchanged until the core finishes that access, so a timed-out write is
   still performed when ``clk`` resumes, and rule 3 then applies to it as to
   any write. A timed-out read's data is dropped. Until the handshake is idle
   again, each further request is answered at once with an error.
3. A write to a read-only register or a table, a read or write of an address
   that is not mapped, or a write of a configuration register while a test is
   running: error, and nothing changes.
4. Otherwise: write done or read done.

Register map
------------

Registers are 32 bits. Unused bits read 0 and ignore writes. Reset values
apply after a core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x4C420001``
     - Design identifier and revision
   * - ``0x0001``
     - ``CONTROL``
     - W
     - 0
     - [0] start, [1] abort. Other bits are ignored. Reads 0
   * - ``0x0002``
     - ``STATUS``
     - RO
     - 0
     - [0] busy, [1] done, [2] aborted, [3] timed out, [7:4] a record of
       lane L (bit 4 + L) was dropped because its page table was full, [8] a
       log record was dropped, [9] protocol error seen
   * - ``0x0003``
     - ``SEED``
     - RW
     - 0
     - [31:0] pattern seed
   * - ``0x0004``
     - ``BLOCKS``
     - RW
     - 0
     - [9:0] first block, [26:16] block count, 0 to 1024. Block numbers
       wrap at 1024
   * - ``0x0005``
     - ``WORDLINES``
     - RW
     - 0
     - [7:0] first word line, [16:8] word line count, 0 to 256. Word line
       numbers wrap at 256
   * - ``0x0006``
     - ``PLANES``
     - RW
     - ``0xF``
     - [3:0] planes tested
   * - ``0x0007``
     - ``LIMIT``
     - RW
     - 0
     - [13:0] codeword correction limit, [16] ``SPARE_EXCLUDE`` (eco1)
   * - ``0x0008``
     - ``SWEEP``
     - RW
     - 0
     - [7:0] signed start offset, [10:8] stride exponent s (0 to 5), [21:16]
       steps, 2 to 48
   * - ``0x0009``
     - ``RETRY``
     - RW
     - 0
     - [2:0] most retries, [15:8] signed retry step
   * - ``0x000A``
     - ``MARGIN``
     - RW
     - 0
     - [7:0] valley margin, 0 to 255 (final), [15:8] ``WIDEN_START``,
       signed start of the widened sweep (final)
   * - ``0x000B``
     - ``TIMEOUT``
     - RW
     - ``0xFFFF``
     - [15:0] controller time-out in cycles
   * - ``0x0010``
     - ``PROGRESS``
     - RO
     - 0
     - [9:0] block, [17:10] word line, [19:18] pass of the current or last
       word line
   * - ``0x0011`` + L
     - ``PAGE_COUNT``\ L
     - RO
     - 0
     - [9:0] records in lane L's page table, 0 to 512
   * - ``0x0015``
     - ``LOG_COUNT``
     - RO
     - 0
     - [10:0] records in the log, 0 to 1024
   * - ``0x0016``
     - ``VALLEYS``
     - RO
     - 0
     - [7:0] A, [15:8] B, [23:16] C: the last word line's valley offsets.
       [24] A, [25] B, [26] C: its level flags (final)
   * - ``0x0017``
     - ``LEAST_BIN``
     - RO
     - 0
     - [18:0] the least histogram bin h(k*) of the last coarse sweep
   * - ``0x0018``
     - ``BELOW_BIN``
     - RO
     - 0
     - [18:0] h(k* - 1), or ``0x7FFFF`` when k* = 1
   * - ``0x0019``
     - ``ABOVE_BIN``
     - RO
     - 0
     - [18:0] h(k* + 1), or ``0x7FFFF`` when k* = steps - 1
   * - ``0x1000`` + 256L + a
     - Step table L
     - RO
     - kept
     - Entry a = {level[1:0], step[5:0]}, ones count in [16:0], [31:17] 0
   * - ``0x2000`` + 1024L + 2e + h
     - Page table L
     - RO
     - kept
     - Record e, bits 31:0 for h = 0 and 63:32 for h = 1
   * - ``0x3000`` + 2e + h
     - Log
     - RO
     - kept
     - Record e (0 to 1023), halves as above

Lanes L of ``N_LANES`` and above are not mapped. Writing 1 to ``CONTROL``
start while the engine is idle clears ``STATUS``, ``PAGE_COUNT``,
``LOG_COUNT`` and ``PROGRESS`` and starts a test; while a test runs it is
ignored. Writing 1 to abort while a test runs stops it: no new command is
issued, the outstanding pages are taken and dropped (their level-sense counts
still enter the step table), then ``STATUS`` shows aborted and done. An abort
while the engine is idle has no effect. Neither a start nor an abort changes a
configuration register.

The configuration registers (``SEED`` to ``TIMEOUT``) can be written only while
the engine is idle. A write while a test runs is answered with an error and
changes nothing, so ``SPARE_EXCLUDE`` and ``MARGIN`` hold one value for a
whole test, in every lane. A write while idle takes effect for the next start.
Any register can be read at any time. ``VALLEYS`` changes when a word line's
verify reads are done, and its flags change with its offsets.

A read of a table returns the entry as it is when the read reaches the SRAM.
The engine's own accesses win the SRAM, and the ring read waits for a free
cycle, so a read of an entry that the engine writes in the same cycle returns
the new value. A step table write never waits: it has a one-entry buffer and
wins over a ring read.

The test
--------

Order
~~~~~

A test runs over ``BLOCKS`` blocks from the first one. Each block is tested
in one pass at four lanes, and in two at two or three lanes:

.. list-table::
   :header-rows: 1

   * - ``N_LANES``
     - Pass 0
     - Pass 1
   * - 4
     - lane L takes plane L
     -
   * - 3
     - lanes 0, 1, 2 take planes 0, 1, 2
     - lane 2 takes plane 3
   * - 2
     - lane L takes plane 2L
     - lane L takes plane 2L + 1

Planes outside ``PLANES`` are left out of a pass, and a pass with no plane is
skipped. The lanes of a pass form its lane mask, and only they count in the
cross-lane sums. Within a pass, each word line from the first takes a valley
search and then a verify read of its lower and upper page.

Valley search
~~~~~~~~~~~~~

For each read level A, B and C in turn:

1. Coarse sweep. Level senses at offsets o(k) = start + k * 2^s, for k = 0 to
   steps - 1, in 8-bit arithmetic. C(k) is the sum of the ones counts over
   the lane mask. The histogram is h(k) = ``|C(k) - C(k-1)|`` for k = 1 to
   steps - 1, and k* is the smallest k with the least h(k).
2. Bisection, s times. The bracket starts at lo = o(k* - 1), hi = o(k*), with
   their sums. Each time, a level sense at m = lo + (hi - lo) / 2, in 8-bit
   arithmetic, gives C(m); if ``|C(m) - C(lo)| <= |C(hi) - C(m)|`` then
   hi = m, else lo = m, with its sum.
3. The valley offset of the level is lo.

The search decides from the live sums alone. Each level sense's ones count is
also written into the lane's step table at {level, step}, with step = k for
the sweep and 48 + i for bisection sense i (0 to s - 1).

After a test, ``LEAST_BIN``, ``BELOW_BIN`` and ``ABOVE_BIN`` hold the bins
of its last coarse sweep. A test without a coarse sweep leaves them unchanged.
While a sweep runs, and after an abort or a time-out in a sweep, their value
is not defined.

Valley margin (final)
~~~~~~~~~~~~~~~~~~~~~

A shallow minimum, or one at the end of the sweep, may not be the valley
between two states. The final revision tests each level's coarse minimum
against ``MARGIN[7:0]`` (M), and when the test fails it sweeps the level once
more with twice the stride from ``MARGIN[15:8]`` (``WIDEN_START``, W). With M
at 0 none of this happens, and the search is the base's, cycle for cycle.

With M > 0 a level is searched as follows.

1. First sweep. The offsets are o(k) = start + k * 2^s as in the base, but
   the sweep ends at the last offset at or below +127, so it senses
   n = min(steps, 1 + floor((127 - start) / 2^s)) offsets and never wraps.
   Its histogram h(k), k = 1 to n - 1, and its minimum k* follow the base's
   rules.
2. Margin test. The minimum stands when both neighbour bins h(k* - 1) and
   h(k* + 1) are present and each is at least h(k*) + M, compared without
   overflow. The lower neighbour is missing when k* = 1, and the upper one
   when k* = n - 1.
3. When the test passes, the bisection runs as in the base, s times.
4. When the test fails, the level is swept again from W with stride
   2^(s + 1): o'(k) = W + k * 2^(s + 1), W signed, for k = 0 to steps - 1,
   ending at the last offset at or below +127 (n' offsets). Its histogram,
   minimum k*' and margin test follow steps 1 and 2 with n' in place of n.
   The bisection then runs s + 1 times from lo = o'(k*' - 1), hi = o'(k*').
   When the widened minimum fails the test as well, the level is flagged.
5. When W + 2^(s + 1) > +127, the widened sweep would have fewer than two
   offsets, so a failed test does not widen: the level is flagged at once,
   and the bisection runs on the first sweep's minimum.

The start must leave two offsets of the first sweep at or below +127
(start + 2^s <= +127) when M > 0. With a larger start the level's one sense
gives no histogram, and that level's offset and flag are not defined. The
search still ends and the test goes on.

Because ``MARGIN`` and ``WIDEN_START`` are one register, every write of a
margin sets W too. After a core reset W is 0, so a margin written without a
start widens from offset 0 upward. The integration notes give the value that
centres the widened sweep on the first one.

The widened sweep writes its ones counts into the step table at step = k for
k = 0 to n' - 1, over the first sweep's entries, and entries from n' on keep
the first sweep's counts. Its bisection senses are steps 48 to 48 + s.
``LEAST_BIN``, ``BELOW_BIN`` and ``ABOVE_BIN`` show the level's last sweep,
with ``0x7FFFF`` for a missing neighbour.

Timing of the margin test
~~~~~~~~~~~~~~~~~~~~~~~~~

The test starts on the edge after a sweep's last result and takes 39 cycles.
It is made on the registered bins, one bit of one neighbour a cycle.

After the first sweep of a level with M > 0, the command that follows waits
for the test. No sense of the level is outstanding then, and the commands
are delayed as follows, counted from the edge that sampled the last word of
the sweep's last page in the last lane of the mask:

.. list-table::
   :header-rows: 1

   * - Command after the first sweep
     - ``ac_req`` first seen high on edge
   * - First bisection sense (test passed, or the level flagged at once)
     - 47
   * - For s = 0, the next level's first sense or the lower page read
     - 47
   * - First sense of the widened sweep
     - 48

In the base, and with M = 0, the first of these is edge 8. The wait of 39 or
40 cycles is the only one that the margin adds. After the widened sweep the
bisection sense goes out on the eighth edge as in the base, and the test runs
beside the bisection: the level's flag is set 39 cycles after the widened
sweep's last result, well before the bisection's first result. Every other
command keeps the eighth-edge rule below, on every revision.

During the wait nothing is outstanding and no request is raised, so a
time-out cannot occur in it. An abort in the wait stops the test as in any
other cycle: the pending command is not issued.

Example: start = -64, s = 3, 17 steps and W = -128 sweep -64 to +64 first.
A failed test widens to stride 16 from -128, which senses -128 to +112
(n' = 16), since +128 lies past the range. A widened minimum at k*' = 15 then
has no upper neighbour, and the level is flagged.

Verify read and retry
~~~~~~~~~~~~~~~~~~~~~

The lower page is read with offset0 = valley B, and the upper page with
offset0 = valley A and offset1 = valley C. Attempt r (0 to the most retries)
adds d(r) to each offset, in 8-bit arithmetic: d(0) = 0, d(r) = ((r + 1) / 2)
* step for odd r and -(r / 2) * step for even r. A page is uncorrectable in a
lane when it has a failing codeword. After an attempt with no uncorrectable
lane in the mask, or after the last attempt, each lane of the mask writes a
page record, and each lane with an uncorrectable page adds a failing-page
record to the log, in lane order.

The decision after a bisection sense or a verify attempt is registered seven
cycles after the page's last word: the next ``ac_req`` is first seen high on
the eighth edge after the edge that sampled the last word of the last lane of
the mask, within the controller's budget of nine.

Block end
~~~~~~~~~

After the last pass of a block, a bad-block mark is issued for the planes that
had an uncorrectable page in the block, if any, and a block record is added to
the log. Every block of the range gets a record, also one in which no word
line was tested (``PLANES`` or the word line count 0); its valley fields then
hold least ``0x7F`` and greatest ``0x80``. A test ends after the last block,
or at an abort or a time-out. A time-out is a raised ``ac_req`` without
``ac_ack``, or an outstanding page without a word, for ``TIMEOUT`` cycles. The
test then stops as for an abort, and ``STATUS`` also shows timed out. A
time-out does not wait for the outstanding pages. Each lane closes its window
at once, so words of those pages that arrive later are dropped. Start the next
test only after the controller has finished or abandoned every command that it
accepted.

A request times out unless ``ac_ack`` is sampled high on one of the first
``TIMEOUT`` edges that sample ``ac_req`` high. For example, with ``TIMEOUT``
500 and ``ac_req`` first sampled high on edge 2935, the last acknowledge that
counts is sampled on edge 3434.

A page times out unless a lane of the mask accepts a word on one of the first
``TIMEOUT`` edges on which some lane of the mask waits for a page. A lane
waits from the third edge after its command transfers to the edge that
samples the last word of its last outstanding page. Every accepted word, in
any lane of the mask, starts the count again. With two pages outstanding, a
lane that has ended its first page and waits for the second therefore does
not time out while a slower lane still takes words of its first. With
``TIMEOUT`` 400 and a read transferred on edge N, the first word of its page
must be sampled by edge N + 402.

``TIMEOUT`` 0 times out every request and every page at once. The request is
still sampled high on two edges, and a command acknowledged on either has its
pages dropped, as for any withdrawn request.

Records
-------

Page record
~~~~~~~~~~~

One per tested page and lane in the mask, appended to the lane's page table.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - Valley A offset
   * - 55:48
     - Valley B offset
   * - 47:40
     - Valley C offset
   * - 39:37
     - Level flags (final): [37] A, [38] B, [39] C. 0 in base and eco1
   * - 36
     - Protocol error in any page of the word line that this lane took up to
       this record (level senses and page-read attempts)
   * - 35
     - Uncorrectable
   * - 34:32
     - Retries used (the last attempt's r)
   * - 31:29
     - Worst codeword
   * - 28:16
     - Worst codeword's fail count, held at 8191
   * - 15:0
     - Page fail count, held at 65535

Log records
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Failing page
     - Block
   * - 63:62
     - 2
     - 1
   * - 61:0
     - [61:60] plane, [59:50] block, [49:42] word line, [41] page, [40:37]
       failing codewords, [36:34] retries, [33] protocol error in any page
       of the word line that this lane took up to this record (level senses
       and page-read attempts), [32:17] page fail count held at 65535,
       [16:0] 0
     - [61:58] planes marked bad, [57:48] block, [47:40] least and [39:32]
       greatest valley A offset, [31:24] and [23:16] of B, [15:8] and [7:0]
       of C, over the block's word lines and passes, signed

A level flag is set when the word line's search flagged that level (see
Valley margin). Every page record of the word line and pass carries the same
flags, in every lane of the mask and whatever the retries. The log records
carry no flags, and the block record's valley fields include the offsets of
flagged levels.

Full tables
~~~~~~~~~~~

A page table holds 512 records and the log 1024. A record that finds its
table full is dropped, and ``STATUS`` shows that table full. The test goes on.
The step table is rewritten by every word line and never fills.

Clock gating
------------

Each lane's clock and the shared datapath's clock stop while the engine is
idle. A ring read of a table opens its owner's clock for the access and its
capture edge, and a ring write opens the register file's clock. None of this
changes a result.

Engineering changes with other functions
----------------------------------------

The table gives the outcome where the spare exclusion or the valley margin
meets another function. Both new fields are configuration fields, reset to 0
by a core reset and kept through a ring reset.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write of ``LIMIT`` or ``MARGIN`` while a test runs
     - Error response. Nothing changes, and the test goes on with the values
       it started with
   * - Start or abort write to ``CONTROL``
     - ``SPARE_EXCLUDE`` and ``MARGIN`` keep their values. A start does not
       clear them
   * - Ring read of ``LIMIT`` or ``MARGIN``
     - The value last written, also while a test runs. 0 in a revision
       without the field
   * - Retries of a page
     - Every attempt is counted with the exclusion, so a page that fails
       only in codeword 7 is neither retried nor uncorrectable. The level
       flags are the word line's and do not depend on the attempt
   * - Page with a protocol error
     - The exclusion goes by the column received with each word. A sense
       page with an error still enters the sums, the histogram and the
       margin test as counted, and bit 36 covers the senses of a widened
       sweep and its bisection too
   * - ``MARGIN`` = 0
     - No level is tested, widened or flagged, whatever ``WIDEN_START``
       holds, and the commands, tables and registers are those of the base
   * - ``MARGIN`` = 255
     - A minimum stands only when both neighbours exceed it by at least 255
   * - Minimum at k* = 1 or k* = n - 1, ``MARGIN`` > 0
     - The test fails for the missing neighbour and the level widens. A
       widened minimum at k*' = 1 or k*' = n' - 1 flags the level
   * - A sweep past +127, ``MARGIN`` > 0
     - The first and the widened sweep end at their last offset at or below
       +127, and the offset past it is a missing neighbour. No offset wraps
   * - ``WIDEN_START`` left at 0 after a reset, ``MARGIN`` > 0
     - A failed test widens from 0 upward, so a valley below 0 is not
       swept again and the level ends flagged unless the widened minimum
       passes the test
   * - Full page table
     - The record, with its flags, is dropped as any other, and ``STATUS``
       shows the table full. ``VALLEYS`` still shows the flags
   * - ``N_LANES`` < 4, two passes
     - Each pass searches its word lines anew, with its own margin tests and
       flags, and its page records carry its own flags. The exclusion
       applies in every lane and pass
   * - Abort during the margin test's wait
     - The command that waits is not issued, the test ends unseen, and the
       word line writes no record. A time-out cannot occur in the wait,
       since nothing is outstanding
   * - Abort or time-out during a widened sweep or its bisection
     - No new command, and the word line writes no record. An abort takes
       and drops the outstanding pages, and a time-out drops them as they
       arrive (Block end). ``VALLEYS`` keeps
       the offsets and flags of the last complete word line
