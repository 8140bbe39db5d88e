Eremurus-TXC interface
======================

Eremurus-TXC takes screen content as 16x16 blocks of 32-bit pixels, keeps the blocks that have at most eight
colors and sends each of them as a record of a palette and coded 3-bit palette indices. Blocks with more colors
leave as rejected records for the chip's other encoder. This document gives what you see at the ports and in the
registers, fully enough to write a model or a testbench from it.

Ports
-----

All ports except the resets are synchronous to the clock named in the table. Inputs other than ``out_tready`` are
registered next to their pins, and outputs come from registers next to their pins. ``out_tready`` drives the
clock-gate enables of the output registers directly.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - function
   * - ``clk``
     - 1
     - in
     -
     - core clock, 850 MHz
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``ring_clk``
     - 1
     - in
     -
     - register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - ring reset, active low
   * - ``in_tdata``
     - 64
     - in
     - ``clk``
     - two pixels, the first in [31:0]
   * - ``in_tvalid``, ``in_tlast``
     - 1
     - in
     - ``clk``
     - AXI4-Stream valid and last
   * - ``in_tuser``
     - 24
     - in
     - ``clk``
     - block coordinates, read on the first beat of a block: x in [11:0], y in [23:12]
   * - ``in_tready``
     - 1
     - out
     - ``clk``
     - AXI4-Stream ready
   * - ``out_tdata``
     - 64
     - out
     - ``clk``
     - record words
   * - ``out_tvalid``, ``out_tlast``
     - 1
     - out
     - ``clk``
     - valid, and last word of a record
   * - ``out_tdest``
     - 1
     - out
     - ``clk``
     - 0 for a coded record, 1 for a rejected block; constant over a record
   * - ``out_tready``
     - 1
     - in
     - ``clk``
     - AXI4-Stream ready
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_resp``
     - 1
     - in
     - ``ring_clk``
     - ring frame from the previous node
   * - ``ring_in_addr``, ``ring_in_data``
     - 16, 32
     - in
     - ``ring_clk``
     - ring frame address and data
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_resp``, ``ring_out_addr``, ``ring_out_data``
     - 1, 1, 1, 16, 32
     - out
     - ``ring_clk``
     - ring frame to the next node
   * - ``cap_in_data``, ``cap_in_valid``
     - 512, 1
     - in
     - ``clk``
     - frame-capture bus from the west neighbor
   * - ``cap_out_data``, ``cap_out_valid``
     - 512, 1
     - out
     - ``clk``
     - frame-capture bus to the east neighbor
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     - static
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - 16
     - in, out
     - group clock
     - scan chains; chains 4k to 4k+3 belong to stagger group k

Both streams follow AXI4-Stream. A beat or word is transferred in a ``clk`` cycle in which valid and ready are both
high. Once valid is high, the data, last, user and dest signals stay stable until the transfer.

Input blocks
------------

A block is 128 beats in raster order. Beat b holds pixels 2b and 2b+1, with pixel p at row p/16 and column p mod 16,
and the first of the two pixels in ``in_tdata[31:0]``. The beat that starts a block carries the block's
coordinates in ``in_tuser``, in units of blocks; ``in_tuser`` of the other beats is ignored. Beat 127 has ``in_tlast``
high.

Framing errors are handled as follows.

* ``in_tlast`` on beat b < 127: the partial block is dropped, ``FRAMING_ERRORS`` counts one, and the next beat starts
  a new block.
* No ``in_tlast`` on beat 127: the block is taken as complete and processed, ``FRAMING_ERRORS`` counts one, and the
  following beats are dropped up to and including the next beat with ``in_tlast``.

The beats dropped after a missing ``in_tlast`` belong to their block, so a hold (``HOLD_INPUT`` or equal
coordinates) takes them and acts after the last of them. While a hold is pending, the input takes these beats, and
under ``HOLD_INPUT`` every beat of a block in progress, at most every other cycle.

Pixels are compared as whole 32-bit words, so two pixels are the same color only when all 32 bits are equal.

Classification
--------------

The palette of a block lists its distinct colors in order of first appearance in raster order. A block with one to
eight colors is kept, and a block with more than eight colors is rejected. The palette index of a pixel is its
color's position in the palette (0 to 7).

The number of decisions per index, called levels, follows from the color count n: 0 for n = 1, 1 for n = 2, 2 for
n = 3 or 4, and 3 for n = 5 to 8.

Contexts
--------

The indices of a kept block form a 16x16 map m[r][c]. The neighbors of position (r, c) are taken as 0 outside
the block:

* left L = m[r][c-1], or 0 when c = 0
* above A = m[r-1][c], or 0 when r = 0
* above-left D = m[r-1][c-1], or 0 when r = 0 or c = 0

The equality flag E is 1 when L equals D. The context of the position is ctx = 64 E + 8 L + A, from 0 to 127.

Binarization
------------

An index v with k levels is coded as k binary decisions, most significant bit first. Decision j (j = 0 to k-1)
has the bin value b_j = (v >> (k-1-j)) & 1 and uses tree node
node_j = 2^j - 1 + (v >> (k-j)), so the root is node 0, the second level nodes 1 and 2, and the third level nodes 3
to 6. The decisions of a block are coded in raster order of the positions, and within a position in order of j.

Each context has seven probability states, one per node. A state is a 6-bit probability state index s and a most
probable symbol bit mps. At the start of every block all 128 x 7 states are s = 0 and mps = 0.

Arithmetic coder
----------------

The coder is the binary arithmetic encoder of H.264 CABAC (ITU-T Recommendation H.264, clause 9.3.4.2, the
processes EncodeDecision, RenormE and PutBit), with the LPS range table and the state transition table of the
decoding process in clause 9.3.3.2 (Table 9-44 for rangeTabLPS and Table 9-45 for transIdxLPS and transIdxMPS).
Only the regular decision path is used. At the start of every block the coder is set to low = 0, range = 510,
firstBitFlag = 1 and
bitsOutstanding = 0.

For each decision with state (s, mps) and bin b:

#. q = (range >> 6) & 3, rLPS = rangeTabLPS[s][q], and range = range - rLPS.
#. When b differs from mps, low = low + range, range = rLPS, mps is inverted if s = 0, and s = transIdxLPS[s].
   Otherwise s = transIdxMPS[s].
#. Renormalize as RenormE: while range < 256, range is doubled, and low is treated by the three cases of
   RenormE (PutBit(0), PutBit(1) with low reduced by 512, or bitsOutstanding incremented with low reduced by
   256) and then doubled.

PutBit(b) writes b unless firstBitFlag is 1, in which case it only clears firstBitFlag, and then writes
bitsOutstanding copies of 1 - b and clears bitsOutstanding.

After the last decision of the block the coder is flushed as in EncodeFlush (clause 9.3.4.5), without a
terminating bin: range = 2, RenormE, PutBit((low >> 9) & 1), and then the two bits ((low >> 7) & 3) | 1, most
significant first. The bits written form the coded bit string of the block, whose last bit is always 1. A decoder
that starts with range = 510 and the first 9 bits of the string as its offset decodes every decision and reads
exactly the whole string. A block with one color has no decisions and is not coded.

Records
-------

Each kept block leaves as one record with ``out_tdest`` = 0. Word 0 is the header, the next P = ceil(n / 2) words
hold the palette, and the payload follows. ``out_tlast`` is high on the last word.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - [11:0]
     - x
   * - [23:12]
     - y
   * - [27:24]
     - color count n, 1 to 8 (0 in a rejected record)
   * - [28]
     - payload format: 1 coded, 0 raw
   * - [31:29]
     - 0
   * - [39:32]
     - payload words W (0 to 12; 128 in a rejected record)
   * - [49:40]
     - coded bit count, the length of the coded bit string, when the payload is coded; 0 otherwise
   * - [63:50]
     - 0

Palette word i holds color 2i in [31:0] and color 2i+1 in [63:32]. A missing last color is 0.

The payload is a bit string packed into 64-bit words from bit 0 upward: bit j of the string is bit j mod 64 of
payload word j / 64, and the bits after the end of the string are 0.

* The raw payload has k bits per index, index i = 16 r + c at string bits k i to k i + k - 1, least significant bit
  first. Its length is 256 k bits, so R = 4 k words.
* The coded payload is the coded bit string, its first bit at string bit 0. Its length is C = ceil(bits / 64)
  words.

The payload is coded when C < R, and raw otherwise. A lane stops writing coded bits once the string exceeds 256 k
bits, so a record never exceeds 17 words. A one-color block has an empty raw payload (W = 0).

A rejected block leaves as a record with ``out_tdest`` = 1: a header with x, y, n = 0, format 0, W = 128 and a
coded bit count of 0, followed by the 128 input beats in their input order.

Order and throughput
--------------------

Records of blocks with equal coordinates leave in the order in which the blocks arrived. Records of blocks with
different coordinates may leave in any order. A block that arrives while an older block with the same
coordinates has not yet left is held after its last beat until that record's last word has been transferred, and
the input is held off meanwhile.

Four coding lanes each code one block at a time at one decision per cycle. A block with k levels takes 256 k
cycles in its lane. With a continuous stream of eight-color blocks and ``out_tready`` high, a record leaves every
192 cycles on average. The input accepts one block in 128 cycles while buffers are free. A run of rejected blocks
is limited by the output to 129 cycles a block.

Blocks are taken from the block buffers one at a time in arrival order, so a block waits while the block ahead of it
waits for a free lane or for the output. A rejected record is ready as soon as its block is taken. The output merges
records at record boundaries. A rejected record that is ready goes ahead of waiting lane records, but after each
rejected record one waiting lane record, if any, is sent before the next rejected record. Lane
records are taken in rotation starting after the lane last served. A waiting lane record is thus sent after at
most one record of each other lane and, ahead of each of these and of itself, one rejected record.

Through-bus
-----------

``cap_out_data`` and ``cap_out_valid`` repeat ``cap_in_data`` and ``cap_in_valid`` exactly two ``clk`` cycles later,
in functional, capture and BIST modes and whatever either reset does. The stages have no reset, so their outputs are
unknown until two clock edges have passed after power-up. The stage flops are part of the scan chains, so in shift
mode ``cap_out_data`` and ``cap_out_valid`` follow the shifted chain data.

Register ring
-------------

The ring is a chain of nodes clocked by ``ring_clk``. A frame is one ``ring_clk`` cycle with ``valid`` high. A
request has ``resp`` = 0, ``write`` set for a write, the word address in ``addr`` and the write data in ``data``. This
node owns the addresses 0x4000 to 0x40FF. Every frame passes through the node with a latency of two ``ring_clk``
cycles from ``ring_in`` to ``ring_out``.

.. list-table:: Node behavior
   :header-rows: 1

   * - frame at ``ring_in``
     - frame at ``ring_out`` two cycles later
   * - none
     - a waiting delayed answer, if any, else none
   * - response, or request for another node
     - the same frame, unchanged
   * - request for a ring register of this node
     - the answer
   * - request for an address of this node with no register
     - the answer with status 3, also while the core is in reset
   * - request for a core register, crossing idle, core running
     - none; the answer follows later as a delayed answer
   * - request for a core register, core in reset
     - the answer with status 1 (core in reset)
   * - request for a core register while another core access is in the crossing
     - the same request frame, unchanged (not taken)
   * - any frame during the ring reset
     - the same frame, unchanged, apart from the start of the reset (section Resets)

An answer has ``resp`` = 1 and the request's address. ``write`` in an answer is the error flag: 0 for success,
with the read data (or the written data for a write) in ``data``, and 1 for an error, with the status code in
``data``. A delayed answer leaves in the first cycle in which the node has no frame to forward and no other answer
to send. A request that comes back unchanged to the ring master was not taken and may be sent again. Only one core
access is in the crossing at a time. An access is in the crossing from the cycle in which the node takes it until its
delayed answer leaves. A core request that reaches ``ring_in`` in the cycle in which that answer is on ``ring_out``,
or in the cycle before, may be taken or come back unchanged.

.. list-table:: Status codes
   :header-rows: 1

   * - code
     - meaning
   * - 1
     - the core is in reset; the request was not executed
   * - 2
     - busy; a BIST select request that is not accepted
   * - 3
     - no register at this address

Writes to read-only registers are ignored and answered with success.

Registers
---------

Addresses are the low 8 bits of the ring address. Core registers live in the ``clk`` domain and are reset by
``rst_n``. Ring registers live in the ring domain and are reset by ``ring_rst_n``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - reset
     - function
   * - 0x00
     - ``ID``
     - ring
     - RO
     - 0x54584300 + LANES
     - identifies the block and its lane count
   * - 0x01
     - ``SCRATCH``
     - ring
     - RW
     - 0
     - free for software
   * - 0x02
     - ``NODE_STATUS``
     - ring
     - RO
     - 
     - [0] core in reset, [1] core access in the crossing
   * - 0x10
     - ``CTRL``
     - core
     - RW
     - 0
     - [0] ``HOLD_INPUT``: holds ``in_tready`` low between blocks; [1] ``FORCE_RAW``: kept blocks leave raw
       (release 1.3 and later)
   * - 0x11
     - ``STATUS``
     - core
     - RO
     -
     - [0] ``IDLE``: no block in the buffers, lanes, slots or output; [1] input held
   * - 0x12
     - ``BIST_CTRL``
     - core
     - RW
     - 0
     - [0] ``SELECT``: the macros belong to the memory BIST
   * - 0x13
     - ``BIST_STATUS``
     - core
     - RO
     - 0
     - [0] running, [1] done, [25:16] fail flag of macros 0 to 9
   * - 0x14 to 0x1D
     - ``BIST_FAIL_ADDR0`` to ``9``
     - core
     - RO
     - 0
     - [6:0] first failing address of the macro, [31] valid
   * - 0x20
     - ``BLOCKS_IN``
     - core
     - RO
     - 0
     - complete blocks received
   * - 0x21
     - ``BLOCKS_KEPT``
     - core
     - RO
     - 0
     - blocks with at most eight colors
   * - 0x22
     - ``BLOCKS_REJECTED``
     - core
     - RO
     - 0
     - blocks with more than eight colors
   * - 0x23
     - ``FRAMING_ERRORS``
     - core
     - RO
     - 0
     - framing errors
   * - 0x24
     - ``RECORDS_OUT``
     - core
     - RO
     - 0
     - records whose last word has left
   * - 0x25
     - ``CODED_RECORDS``
     - core
     - RO
     - 0
     - records with a coded payload
   * - 0x26
     - ``STALL_CYCLES``
     - core
     - RO
     - 0
     - cycles with ``in_tvalid`` high and ``in_tready`` low

Bits that the table does not name read 0, and writing them has no effect.

Counters are 32 bits wide and wrap. ``BLOCKS_IN`` counts every block that is taken as complete, including one
without ``in_tlast`` on beat 127, and not a block dropped for an early ``in_tlast``. ``FRAMING_ERRORS`` counts one per
faulty block. ``RECORDS_OUT`` counts rejected records too. Cycles before ``in_tready`` first rises after a core reset
may or may not be counted in ``STALL_CYCLES``. A rejected block whose beat 127 lacked ``in_tlast`` carries
beats 0 to 127 only. ``HOLD_INPUT`` takes effect at the next block boundary, so a block in progress
is received whole. ``IDLE`` is also 0 while a block is partly received and while the beats after a missing
``in_tlast`` are being dropped. ``STATUS[1]`` is set once ``HOLD_INPUT`` holds the input at a block boundary.
``SELECT`` and the hold for equal coordinates leave it at 0.

Raw payloads
------------

``FORCE_RAW`` (``CTRL[1]``) is present from release 1.3, in which it was added to the layout of release 1.2 as the
metal-only change ``force_raw``. In releases 1.0 to 1.2 the bit reads 0 and a write to it has no effect.

With ``FORCE_RAW`` = 1, every kept block leaves with its raw payload. Its header has format 0, W = R and a coded
bit count of 0, and its palette words and raw payload are those that the block has with ``FORCE_RAW`` = 0 when the
payload is raw. Rejected records are unchanged. ``CODED_RECORDS`` counts only records that leave with a coded
payload, so it does not count these. The lanes still code every block, so the throughput does not change. With
``FORCE_RAW`` = 0 the block behaves exactly as release 1.2.

A lane chooses the payload format of a record once, in the cycle in which the coding of its block ends, and the
record takes the value that ``FORCE_RAW`` has in that cycle. A write to ``CTRL`` writes both bits, so software that
changes one bit writes the other with its current value. A write takes effect before its answer leaves the block on
the ring. After a write that changes ``FORCE_RAW`` while blocks are in flight:

* every block whose last beat is accepted after the answer of the write has left the block takes the new value;
* every record whose header word has been transferred on the output before the write's request frame reached the
  block keeps the value from before the write;
* every other record takes either value, and it takes it whole: header, W, coded bit count, payload and
  ``CODED_RECORDS`` all follow the same choice.

Software that needs a defined boundary sets ``HOLD_INPUT``, waits for ``IDLE`` and then changes ``FORCE_RAW``.

A core reset (``rst_n``) clears ``FORCE_RAW`` to 0 together with ``HOLD_INPUT``. A ring reset alone (``ring_rst_n``)
leaves both bits unchanged. A ``CTRL`` write that a core reset cuts short leaves both bits at 0.

Memory BIST
-----------

The macros are numbered 0 and 1 for the block buffers, 2 to 5 for the context tables of lanes 0 to 3, and 6 to 9
for the output buffers of lanes 0 to 3. Writing ``BIST_CTRL`` with ``SELECT`` = 1 is accepted only when
``HOLD_INPUT`` = 1 and ``IDLE`` = 1; otherwise the answer has status 2 and nothing changes. Every accepted write with
``SELECT`` = 1 starts a new test, also while ``SELECT`` is already 1. A write of ``BIST_CTRL`` while the test runs is
answered with status 2. Writing ``SELECT`` = 0 after the test ends returns the macros to the datapath and clears
every lane's valid vectors and slot flags and the buffer and output pointers, since the macro contents are then
undefined. ``in_tready`` stays low while ``SELECT`` is 1.

The test is March C- on all ten macros at once, with words of all zeros and all ones. Its six elements run in this
order:

#. write 0 to every word, in ascending address order
#. read 0 and write 1 at each word, ascending
#. read 1 and write 0 at each word, ascending
#. read 0 and write 1 at each word, descending
#. read 1 and write 0 at each word, descending
#. read 0 from every word, ascending

The output buffers are tested at addresses 0 to 63 and the other macros at 0 to 127. A read fails when any bit of
the word differs from the expected value.

``BIST_STATUS`` shows running and then done. Once it shows done, a macro with at least one failing read has its
fail flag set in ``BIST_STATUS``, and its ``BIST_FAIL_ADDR`` register holds the address of its first failing read in
the order of the test, with the valid bit set. Later failing reads do not change it. A macro with no failing read
has its fail flag at 0 and ``BIST_FAIL_ADDR`` at 0. While a test runs, every fail flag and ``BIST_FAIL_ADDR`` register
reads 0. The results stay until the next test starts or a core reset, also after ``SELECT`` returns to 0.

Resets
------

Each reset acts on its own domain only and leaves the other domain running.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - effect
     - first transfer after the rising edge
   * - ``rst_n``
     - 8 ``ring_clk`` periods (80 ns), with both clocks running
     - clears the datapath, the core registers and counters, and the core side of the crossing; drops every block
       and record in flight; ``in_tready`` and ``out_tvalid`` go low within 5 ``clk`` cycles of the falling edge and
       stay low during the reset
     - ``in_tready`` rises within 8 ``clk`` cycles; a beat offered with ``in_tvalid`` in the first cycle of
       ``in_tready`` is accepted and starts a block
   * - ``ring_rst_n``
     - 8 ``ring_clk`` periods (80 ns), with both clocks running
     - clears the ring registers and the ring side of the crossing, and drops a waiting delayed answer. Frames that
       arrive from the fourth ``ring_clk`` rising edge after the falling edge pass unchanged. Earlier frames may still
       be answered, and a waiting delayed answer may still leave.
     - frames arriving from the fourth ``ring_clk`` rising edge after the rising edge on are taken; earlier frames
       are forwarded unchanged or taken, and none is lost

A request for a core register that reaches the node from the fourth ``ring_clk`` rising edge after ``rst_n`` falls
is answered with status 1, and one that reaches it from the fourth edge after ``rst_n`` rises is taken. In the three
edges before, either can happen. ``NODE_STATUS[0]`` follows the same timing.

A core reset during a core access in the crossing ends the access with an answer of status 1, or with its own answer
if the core carried it out before the reset. A ring reset during a core access drops the answer, and the core
completes or drops the access and returns to idle. The through-bus and the ring pass-through register have no reset.

Test
----

``test_mode`` and ``scan_en`` are static in functional operation (both 0). In scan shift (both 1) the chip drives
``clk`` at 800 MHz, and group k is clocked at every fourth ``clk`` edge, group 0 first. ``scan_en`` may change only
while ``clk`` is stopped low: stop ``clk`` after an edge of group 3, change ``scan_en``, wait at least 10 ns, and
restart ``clk``. Scan capture has ``test_mode`` = 1 and ``scan_en`` = 0 with ``clk`` at up to 200 MHz. In the RTL
``scan_out`` is tied low; the chains are inserted during layout.
