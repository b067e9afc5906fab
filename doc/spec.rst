==================
sbuf specification
==================

The syntax buffer ``sbuf`` is the decode-ahead store of one decoding pipe of
the 8K video decoder. The entropy cluster runs up to three frames ahead of
reconstruction, and this block holds its output until the wavefront
reconstruction engines ask for it. Four ingress lanes bring syntax elements in
clk_ed. A packer per lane turns each block into a bit-packed record and
appends it to its row's chain of 2-kbit segments in eight SRAM banks. Every
complete segment is also written to a ring in DRAM through an AXI4 master, so
the banks only need to hold what is being written or will soon be read. Four
refill ports in clk_rec ask for rows by number, and a pool of unpack engines
decodes the records back into elements at one element per clk_sb cycle each.
The block is one flat layout in ASAP7 with about 93,000 standard cells and 11
SRAM macros. The plan started from an early estimate of 50,000 cells, and
was corrected to the count that synthesis measured (92,915 cells in runs 10
and 12), not met by cutting or padding the function.

What is visible at the ports and registers is given in *Ports and
registers*, and how the block is connected in the chip in *Integration
notes*. This document gives the structure behind them, and derives its sizes
and margins. Findings of the *Design review* are cited by their numbers (R1
to R19 and S1 to S4).

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 16 20 12 36 8 8

   * - unit
     - module
     - clock
     - function
     - estimate (cells)
     - run 12 (cells)
   * - ingress FIFO (4)
     - sbuf_ingress_fifo
     - clk_ed, clk_sb
     - asynchronous FIFO of 16 x 40 bits, Gray pointers, edge registers
     - 4,000
     - 7,552
   * - packer (4)
     - sbuf_packer
     - clk_sb
     - order check, mode record, Exp-Golomb encode, 256-bit accumulator
     - 14,000
     - 16,880
   * - segment allocator
     - sbuf_segment_alloc
     - clk_sb
     - free list of 128 segments, link table, quota and reserve
     - 3,000
     - 6,627
   * - bank array
     - sbuf_bank_array, sbuf_read_select
     - clk_sb
     - 8 banks, per-bank arbiter, write and read crossbars
     - 7,000
     - 10,000
   * - row index
     - sbuf_row_index
     - clk_sb
     - 256 x 64 entry SRAM, state flip-flops, read-modify-write pipeline,
       eviction scan, row reclaim
     - 1,500
     - 9,149
   * - spill and fill engine
     - sbuf_spill_fill
     - clk_sb
     - AXI4 master, lane write queues and ring regions, two fill buffers
     - 7,000
     - 10,503
   * - unpack engine (4)
     - sbuf_unpack_engine
     - clk_sb
     - three-word window, align-then-extract decode
     - 12,000
     - 22,748
   * - refill dispatch
     - sbuf_refill_dispatch
     - clk_sb
     - request queues, engine assignment, output routing
     - 1,000
     - 2,186
   * - refill port (4)
     - sbuf_refill_port
     - clk_rec, clk_sb
     - request capture, 8-entry output buffer
     - 2,800
     - 5,404
   * - ring node and registers
     - sbuf_ring_node, sbuf_regs
     - clk_ring, clk_sb
     - frame parse and forward, four-phase crossing, registers
     - 1,500
     - 896
   * - wrappers
     - sbuf_sram_256x128, sbuf_sram_256x64, sbuf_clock_gate, sbuf_sync, sbuf_reset_sync
     - any
     - one macro, clock gate or synchronizer each
     -
     - 25
   * - top level
     - sbuf
     - any
     - reset joins, buffers and tie cells added when the netlist is flattened
     -
     - 945

The estimates add up to about 54,000 cells, against the early planned size
of 50,000. The measured column is run 12's synthesis report at
``NUM_ENGINES`` = 4. A wrapper inside a unit is counted with that unit, so the
wrappers row holds only the five reset synchronizers of the top. The units
and the top's own 11 cells come to 91,981, and flattening adds 932 buffers
and 2 tie cells, which gives the 92,915 cells of the synthesized netlist.
Runs 10 and 12 synthesized the frozen RTL to the same count. From run 19
the mapper may not use the AO222, OA222, OA33, AO33, AO221 and AO32 gates,
whose five or six input pins lie side by side within two or three M2 tracks
and left most of the detailed router's M2 end-of-line violations; the same
RTL then gives 97,796 cells without macros, under the 100,000-cell ceiling.

The parameter ``NUM_ENGINES`` sets the number of unpack engines, and is the
only parameter of the top. The requirements accept 3 to 6, and 3 is excluded
because four ports under wavefront dependencies deadlock with three engines
(R9). The rule was to take the value within 4 to 6 whose synthesized cell
count came nearest 50,000. Trial synthesis gave 92,915 cells at 4, the
smallest legal value, so ``NUM_ENGINES`` is 4 and the planned size was
corrected to about 93,000 cells. The design was neither cut nor padded to
reach the early figure. Every unit except the ring node and registers came
out above its estimate, the engines, row index and allocator by about two to
six times.

Clocks and modes
================

=========  =========  ==============================================  =================  ========================
clock      period     source                                          drives             setup uncertainty
=========  =========  ==============================================  =================  ========================
clk_sb     0.9375 ns  chip PLL, one eighth of the LPDDR5X-8533 rate   core, SRAMs, AXI   30 ps
clk_rec    1.875 ns   clk_sb divided by 2 at the chip top             refill ports       50 ps
clk_ed     1.25 ns    entropy cluster PLL, asynchronous               ingress            35 ps
clk_ring   10 ns      always-on reference, asynchronous               ring node          300 ps
=========  =========  ==============================================  =================  ========================

clk_sb and clk_rec are defined on their own pins with rising edges at time
zero, so every path between them is timed as a synchronous path. clk_ed and
clk_ring cross only through synchronizers, with a bounded delay on each
crossing. Hold uncertainty is 8 ps on every clock in both modes.

In the functional mode ``func``, scan_en and test_mode are 0. In the scan
shift mode ``shift``, all four clock pins run at 10 ns from one tester
source and are timed as one synchronous family, scan_en and test_mode are 1,
and the resets are held inactive. Setup is judged at SS (0.63 V, 100 C), and
hold at SS, TT and FF in both modes.

The phase of clk_rec is known in clk_sb from a register that toggles on
every clk_rec edge and is sampled in clk_sb. The clock itself is never used
as data.

Resets
======

Each reset pin is asserted asynchronously and reaches the logic through an
``sbuf_reset_sync`` of two flip-flops, which either clears at once and
releases on the second edge or samples both edges. Its output is an
active-high synchronous reset for every flip-flop that it drives, because
ASAP7 scan flip-flops have no asynchronous reset. In test_mode the
synchronizer is bypassed and the pin drives the reset directly, so the
tester controls it. Datapath registers and SRAM contents are not reset.

Where a pin resets logic that keeps running while it is low, logic that
running logic reads, or the select of an output, the synchronizer has no
clear and samples both edges (``SAMPLED``), so the assertion arrives on a
clock edge after two flip-flops. The nets are made as follows.

==============  =========  ====================================================================
net             clock      made from
==============  =========  ====================================================================
rst_sb          clk_sb     rst_sb_n, through a sampling reset synchronizer
rst_ring        clk_ring   rst_ring_n, through a sampling reset synchronizer
rst_ed          clk_ed     rst_ed_n, through a clearing reset synchronizer
rst_fifo_ed     clk_ed     rst_sb_n, through a sampling reset synchronizer
rst_port_sb     clk_sb     rst_rec_n through a sampling reset synchronizer, OR rst_sb
rst_port_rec    clk_rec    rst_port_sb sampled by one clk_rec flip-flop (timed path)
==============  =========  ====================================================================

The clk_sb side of each ingress FIFO is reset by rst_sb and its clk_ed side by
rst_fifo_ed, so rst_sb_n empties it. rst_ed only stops the lane, so every
element that a lane has accepted reaches its packer. Both sides of every
refill port and its request capture are reset by rst_port_sb and rst_port_rec,
so no pointer is left stale (R8).

The level ``core_ready`` is a clk_sb flip-flop at the top. It is 1 when
rst_sb is inactive, the row-index sweep has finished and CTRL.ENABLE is 1.
It is synchronized into clk_ed in each ingress FIFO, and ingress ready is
low until it is seen there (R14). The refill ports take it over the timed
clk_sb to clk_rec path and keep req_ready low without it.

A reset of one domain alone has the following effect inside. The effect at
the ports is given in *Ports and registers*, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset alone
     - effect
   * - rst_ed_n
     - rst_ed clears ready at the first clk_ed edge. It does not clear the
       edge register, which keeps an element that transfers at that edge and
       captures nothing after it, since ready is then low. The FIFO pointers
       are not reset. Ready reaches the write pointer through the edge
       register and a second register, because the pointer keeps running
       for the clk_sb side. Each lane then stores one marker word (tag 0 and
       a 41st bit) behind its last element, and ready stays low until the
       marker is stored. The packer drains the FIFO as usual. When it takes
       the marker with a row open, it encodes the levels it has taken,
       appends the EOB code if the block has its mode record (a block with
       only MODE_LO is dropped), flushes its accumulator, pads the segment
       and closes the row with the truncated flag (S4). A ROW_START that
       waits for its number stays queued ahead of the marker, so that row
       opens once the number is FREE and is closed the same way.
   * - rst_sb_n
     - The packers, allocator, bank array, row index, spill and fill engine,
       engines, dispatch and registers return to idle and to their reset
       values. The ingress FIFOs and refill ports are reset through
       rst_fifo_ed, rst_port_sb and rst_port_rec. The row index clears its state flip-flops with a sweep
       of 256 clk_sb cycles, and core_ready stays low until it ends. The
       ring write counters restart at slot 0. The AXI port of the fabric must
       be reset with rst_sb_n, because bursts in flight are forgotten.
   * - rst_rec_n
     - The refill ports are reset through rst_port_sb and rst_port_rec. The
       dispatch drops requests that no engine has taken, and raises
       ``eng_abandon`` to every engine serving a port. An abandoning engine
       keeps reading its row without output to the row's end, waiting while
       the row is OPEN, frees segments as usual and then marks the row
       CONSUMED (S3). Abandoning, rather than marking the row
       CONSUMED at once, keeps the lane's reclaim order and the segments'
       owners correct while the packer is still writing the row.
   * - rst_ring_n
     - The ring node resets and a frame in flight is lost. While rst_ring is
       asserted, the node parses every byte that it samples as the first byte
       after reset, so a header that arrives in the first clk_ring cycle after
       the pin rises is parsed at the last reset edge. Its frame is taken or
       forwarded with the usual two-cycle delay, and in the first cycle out of
       reset ring_out comes from a holding register.
       Configuration lives in clk_sb and is kept. A four-phase handshake in
       progress completes on the clk_sb side, and the node waits for the
       acknowledge to fall before it starts another.

Data formats
============

Elements, tags and the row grammar are given in *Ports and registers*,
section Elements. Inside the block a row is a bit stream.

Bit stream
----------

A row's stream is the concatenation of its block records, most significant
bit first. Stream bit 0 is bit 127 of the row's word 0. ROW_START and ROW_END
are not stored. The row's frame, flags and length are kept in its row-index
entry instead.

A block record is the 64-bit mode record {MODE_HI, MODE_LO} (MODE_HI bit 31
first), then one order-0 Exp-Golomb code for each level, then the code for
end of block. A level v is mapped to the code number k = 2v - 1 for v > 0 and
k = -2v otherwise, which gives 0 to 65536 for the 16-bit range. The count of
levels is not known when the mode record is written, so end of block is the
reserved code number 65537 (R5). The code for k, with
m = k + 1 and n = floor(log2 m), is n zeros followed by the n + 1 bits of m.
Its length is 2n + 1.

====================  ===============  ===========
code number k         leading zeros    length
====================  ===============  ===========
0                     0                1
1 to 2                1                3
3 to 6                2                5
2^n - 1 to 2^(n+1)-2  n                2n + 1
32767 to 65534        15               31
65535 to 65537        16               33
====================  ===============  ===========

Because every code has at most 16 leading zeros, the decoder needs only the
17 bits at the current position to find a code's length. A count above 16
can only come from a lost segment of a bad row. The decoder reads a new mode
record after each EOB, unless the position has reached the row's length, and
the row then ends.

Words and segments
------------------

A word is 128 bits and a segment is 16 words (2048 bits) in one bank. The
last segment of a closed row is padded with zeros after its length.
A segment id seg[6:0] gives the bank seg[2:0] and the segment slot seg[6:3]
within the bank, and word w of the segment is at bank address
{seg[6:3], w[3:0]}. The allocator hands out segments round robin over the
banks, so a row's consecutive segments sit in different banks and an engine's
next word rarely waits behind its own bank.

Ring slots
----------

A ring slot is 256 bytes and holds one segment. Beat b of its burst carries
word 2b in bits [127:0] and word 2b + 1 in bits [255:128]. The slot's address
is given in *Ports and registers*, section Ring addressing.

Row-index entry
---------------

Each of the 256 row numbers has one 64-bit entry in the 256 x 64 SRAM. Two
state bits, a held bit and an on-chip bit for each row sit in flip-flops
beside it, so that the state can be checked in one cycle and cleared by the
sweep.

=======  ==========  ==========================================================
bits     field       meaning
=======  ==========  ==========================================================
63:56    frame       frame number from ROW_START
55:54    lane        lane that writes the row
53:51    flags       protocol (53), bad (52), truncated (51)
50:44    head_seg    first segment of the row still on chip
43:36    head_seq    sequence number of head_seg in the row
35:28    nseg        segments in the row so far
27:12    first_slot  ring slot of segment 0 in the lane region
11:0     last        bits used in the last segment, 1 to 2048, written at close
=======  ==========  ==========================================================

The head is valid while head_seq differs from nseg, so no bit is spent on
it. The length of a closed row is (nseg - 1) x 2048 + last bits, or 0 for a
row without blocks, which keeps the entry within 64 bits. A row can have at
most 255 segments (about 510 kbit).

Row life cycle
==============

Row states
----------

A row number moves through four states.

==========  ==================================  ====================================================
from        to                                  when
==========  ==================================  ====================================================
FREE        OPEN                                the lane's packer takes the ROW_START
OPEN        CLOSED                              the packer's close update (length, flags) is written
CLOSED      CONSUMED                            an engine has read the row to its end, or abandoned it
CONSUMED    FREE                                the oldest-row pointer has passed the row
==========  ==================================  ====================================================

An OPEN row can be taken by an engine too. The held bit is set when an engine
takes the row and cleared when it marks the row CONSUMED. A take is refused,
and the engine answers ROW_ABSENT, when the row is FREE or CONSUMED or
already held, so the first request to take a row gets it (*Ports and
registers*, section Where requests meet).

The row number is a running number modulo 256 across frames at ingress and at
refill, not a position within a frame. A ROW_START for a number stalls in its
packer until the number is FREE. Without this rule a row of a later frame
could overwrite a live row of the same number (S2). Three
frames of 64-pixel rows of an 8K picture are 3 x 68 = 204 rows, so 256
numbers leave 52 for the rows that are consumed but not yet reclaimed.

The row index keeps an oldest-row pointer and a count of live rows, the rows
that have started and are not yet FREE again. The pointer is 0 after
rst_sb_n, and row numbers restart at 0 then. Whenever the row at the pointer
is CONSUMED, a reclaim operation of the row-index pipeline sets the row FREE,
steps the pointer to the next number, and moves the ring read pointer of the
row's lane to first_slot + nseg, the slot after the row's last. Rows are
therefore freed in row-number order, and each lane region in production order
(R7). The pointer never jumps to the number of a new row, because the four
lanes start their rows in any order and a row with a lower number may start
after a higher one. A FREE row at the pointer is one that has not started
yet, and the pointer waits for it. The live count tells an empty index from
one in which every number is in use.

A number that is skipped never becomes CONSUMED, so it stops the freeing of
every later row. *Ports and registers*, section Row numbers, therefore asks
for row numbers without gaps.

The message model gives the passed rows a state of their own (RETIRED) until
their lane's reclaim has run. In the RTL one reclaim operation does both, so
the state has two bits and RETIRED does not appear.

Segments and slots
------------------

A segment is free, then allocated to a lane and filled by its packer, then
complete (its 16th word written, or its row closed and the padding written).
A packer asks for a new segment only when it has a word to write into it, so
a row never ends with an empty segment that no reader would pass and free.
A complete segment is pushed to its lane's write queue, which assigns it the
lane's next ring slot from a write counter. The allocator keeps a count of
unwritten segments for each lane, which drops on every write response. A
segment is freed once its reader has passed it and its write has been
answered, with any response. Eviction takes only a segment whose write was
answered OKAY (R15), because the on-chip copy must stay while the ring copy
is in doubt.

A packer takes the next ROW_START only after the last segment of its previous
row, padding included, has been pushed. The new row's first_slot is the
lane's write counter at its start, so a padded segment pushed later would
take a slot that the new row counts as its own (C2 in the model findings
below).

A write is issued when its slot is less than one region ahead of the lane's
reclaim point, compared at the full counter width. A write whose row has
already been consumed and reclaimed is still issued, in order, because every
segment needs its write response before it can be freed. In-order writes
per lane mean that a late write never overwrites a newer slot. A write error
marks row r bad only if r is OPEN or CLOSED and the slot lies within r's
slots (first_slot to first_slot + nseg - 1), because the number may already
belong to a later row. A late error for a consumed row only sets
STATUS.AXI_WRITE_ERROR.

Each lane writes its region in production order, and each region is
reclaimed in order by the oldest-row pointer (R7), only past rows that are
CONSUMED. A row is therefore one run of consecutive slots from its
first_slot. A region holds at most 2^RING_SIZE - 1 slots in use, so that a
full region differs from an empty one. Each lane has its own write queue, and
a lane whose region is full holds back only its own writes.

Eviction
--------

When the free count falls below the low watermark (WATERMARK[7:0], 16 by
default), the row index looks for a victim. Its scan starts at the row
started last and steps back towards the oldest row, so rows of the frame
furthest ahead go first, and it starts again from the newest row after the
oldest. It skips rows that are held, FREE or CONSUMED, or have nothing on
chip. For a candidate it makes one read-modify-write of the entry through
the row-index pipeline: if the head segment's write was answered OKAY, the
head moves to the next segment in the chain (the head becomes invalid when
none is left) and the segment is freed. The segments of a row on chip are therefore always the suffix
[head_seq, nseg) of its chain. A held row is never touched, so a reader can
never follow a link into a segment that has been freed and reused (R1).
Eviction checks the held bit again in its modify stage and leaves the entry
unchanged if a take has set it since the eviction was granted (P1). It never
takes the last segment of an OPEN row, because the packer still writes that
segment's link to the next one (C1).

An engine reads segment s of its row from the ring through its fill region
when s < head_seq, and from the banks by following the link table otherwise.
When the row is OPEN and its head was not valid at the take, the engine waits
until the lane's committed word count passes 16s, then refreshes the entry to
learn the new head. An engine frees an on-chip segment only when it steps to
the segment's successor, which it learns from the link table, or at the end
of a CLOSED row, so the tail of an open row stays allocated. It never writes
the head of a row it holds. That head goes stale as the engine frees
segments, but nothing reads it while the row is held, and the entry is
retired when the engine is done.

Row-index pipeline
------------------

Every client reaches the entry through one read-modify-write pipeline. A
request granted in cycle t is read by the SRAM at the end of t + 1 and
modified in t + 2, and its write is issued in t + 2 and performed at the end
of t + 3. No request is granted in a cycle in which a write is issued. Take,
refresh, done and reclaim issue no SRAM write. With these rules a bypass of
one entry, the previous cycle's modify result compared by row number, gives
every operation the latest entry. The state and held flip-flops change when
a request is granted, and the on-chip bit follows the modify stage a cycle
later. A take samples the state when it is granted and returns the entry
fields from its modify stage, so a close granted in between is seen by the
engine through ``lane_open``, and a take that reports CLOSED always carries
the final length.

Clients are served round robin over three classes: engine requests, packer
operations, and the other clients (write errors, reclaim and eviction, in
turn among themselves). After a grant the next class comes first, so a class
waits for at most two grants of the others. A start check that finds its row
FREE stays ready until it is granted, and so does an eviction candidate. The
table bounds the time from a ROW_START accepted at ingress to its row being
OPEN, for a lane whose packer is idle and whose number is FREE.

==============================================================  ==========
step                                                            clk_sb
==============================================================  ==========
ingress crossing and packer stages, to the registered request   10
start check, after at most three other lanes' checks            13
grant, after at most 11 other grants and 7 writes               20
OPEN seen by a take, in the cycle after the grant               1
total                                                           44
==============================================================  ==========

The 44 cycles leave 20 of the 64 that *Ports and registers*, section Where
requests meet, gives. By the same count an engine request waits at most 21
cycles, a packer operation 20, and a write error, reclaim or eviction 15.

Allocation, quota and reserve
-----------------------------

The allocator grants at most one segment per cycle, round robin over the
lanes. A lane with as many unwritten segments as its quota (WATERMARK[15:8],
32 by default) is refused, unless it writes the oldest unconsumed row and
reserve remains. Four segments are kept for that lane, so the oldest row
always progresses and its reader frees what it has passed. Without quota and
reserve, rows larger than their share of the store deadlock (R6).

Write front
-----------

A packer keeps its open row's tail segment and bit count in registers, and
writes the row index only at row start, at each new segment and at row end.
It publishes a committed word count for its row, which advances only when a
word's bank write has been performed. A reader of an open row never passes
that count, and the bits still in the accumulator become readable only after
the row closes (R2). The count covers whole words only. The last partial
word and the padding of a row are written when it closes, and a reader
reaches them through the row's length once ``lane_open`` has fallen. The
packer clears ``lane_open`` only after its close update has been accepted by
the row index, so a reader that sees the lane closed and refreshes the entry
always finds the final length.

Refill
======

Dispatch
--------

Each port holds up to two requests, the current row and the next. The
dispatcher assigns requests to idle engines oldest first, with port order
breaking ties. At most ``NUM_ENGINES - 4`` engines may hold next-row
requests, so every port can always get an engine for its current row.
Without this rule the next-row requests could take every engine: with 4
engines, port 0 late with row 4 while ports 1 and 2 hold rows 5, 9, 6 and 10
leaves row 4 with no engine, and the wavefront consumers of rows 5 and 6 wait
on row 4 forever (S1). With 4 engines no next row starts
early. The dispatcher routes each engine's output to its port in request
order.

A request for a row whose take by another engine is still in flight waits in
the dispatcher until that take is answered, so the request dispatched first
is the one that takes the row. Only the refill ports look at CTRL.ENABLE.
Every request that a port has accepted is dispatched and served, whatever
ENABLE is by then.

Unpack engine
-------------

The engine follows the align-then-extract scheme of *A Low Cost Instruction
Set for Bit Stream Process*, sections II.1 and II.2. A bit position register
selects the current position in a window of words, the window is aligned so
that the position is the most significant bit, and the aligned bits feed
both a leading-zero count and an extraction of the value towards the least
significant bit. The paper keeps the position within 16 bits of a two-word
buffer and loads the next word when the position crosses into the second.
The engine does the same with three words, so that a 64-bit mode record
starting anywhere in a word still fits.

The window is the engine's only word buffer. A bank or fill-buffer read is
requested only while the window has room for it, counting the reads in
flight, so a returned word always finds a slot. The window then holds up to
two words ahead of the word being decoded, which covers the wait behind a
bank conflict. It shifts down by one word when the position passes the end
of its first word, using the position registered a cycle earlier, so the
word advance stays out of the loop (R10). After the last word of a closed
row, zero words are pushed so that the last records can be aligned.

The decode loop aligns only the 17 bits that the leading-zero count needs
(section Unpack loop). The full 64-bit alignment and the value extraction
run beside the loop and are registered for the output, where the code number
is mapped back to a level. A mode record leaves the engine as two elements,
MODE_LO and MODE_HI, in two cycles. Decoded elements wait in a four-entry
output queue, and the loop takes a step only when the queue has room for its
elements. A row ends when a mode record would start at the row's length.

Refill port
-----------

The engine writes one element per clk_sb cycle into the port's 8-entry
buffer, and the clk_rec side drains two per clk_rec cycle into the registered
response outputs. Both pointers are plain binary, because the two clocks are
synchronous and every path between them is timed.

The response registers load a new beat when they are empty or when
refillN_rsp_ready is 1, and refillN_rsp_ready drives that load enable
directly. The AXI slices do the same with axi_awready, axi_wready and
axi_arready, which load their channel's output registers, and with
axi_bvalid and axi_rvalid, which capture into the response buffers.
axi_wready also reaches the DRAM writer's read credit. These inputs depart
from the rule that every input is registered at the edge, and the departure
is open. Each is constrained with the outside delay of its interface
(*Integration notes*, section Port timing).

A beat that transfers with rsp_last and a ROW_END as its last element is
passed into clk_sb as a one-cycle pulse, placed by the clk_rec toggle
register, and ROWS_SERVED counts these pulses.

Register map
============

The registers and their fields are given in *Ports and registers*, section
Registers. They live in ``sbuf_regs`` on clk_sb. The ring node passes each
access into clk_sb with a four-phase request and acknowledge, both through
``sbuf_sync``, and holds address, data and direction stable while the
request is high. Configuration registers are written only while CTRL.ENABLE
is 0, so they are stable while the units use them.

Floorplan
=========

Core size
---------

The core is sized for 54% utilization at an aspect ratio of 1.4:1. The first
estimate took 9,000 um2 of standard cells (about 50,000 cells at 0.18 um2
each), which gave a core of 43,976 um2, 248.1 x 177.2 um. The areas below
replace it. They are measured on the routed database of run 12, after scan,
clock tree, hold repair and the ECO stage.

===================================================  ==============
item                                                 area (um2)
===================================================  ==============
standard cells, routed database of run 12            16,779
ten fakeram_256x128, 16.72 x 84 um each              14,045
one fakeram_256x64, 16.72 x 42 um                    702
total                                                31,526
core at 54% utilization                              58,381
===================================================  ==============

A core of 58,381 um2 at 1.4:1 is 285.9 um wide and 204.2 um high. With the
2.16 um margin on every side the die is 290.2 x 208.5 um, or 60,517 um2,
which the specification holds as a goal of at most 60,520 um2.

The flow sizes the core before placement, from the synthesized cell area with
an allowance of 1.20 for scan, clock tree and repair, and snaps it to whole
rows of 0.270 um and pairs of 0.054 um sites. In run 12 that was 12,980 um2 of
synthesized cells, a core of 280.476 x 200.340 um (56,191 um2) and a die of
284.796 x 204.660 um (58,286 um2), 3.7% inside the goal. The cells then grew
by 1.29 rather than 1.20, so the routed design of run 12 reached 56.1%
utilization, and its standard cells fill 40.5% of the core area beside the
macros. That area also holds the channels, the halos and the 256-bit buses.

Macro row
---------

The ten tall macros stand in one row along the south edge, five on each side
of a 10 um gap at the centre. Every macro has its pins on M4 along its west
edge, so it is placed upright (R0 or MY) and never rotated, and every pin
edge faces a channel at least 10 um wide that holds the input registers, the
hold buffers and the first read-mux stage.

The row needs 10 x 16.72 + 6 x 10 + 10 = 237.2 um. The core of run 12 is
280.476 um wide, and the remaining 43.276 um is shared among the channels by
the pin edges that face them: two for an inner channel and one for an end
channel. Each inner channel carries the buses of two banks, about 530 nets
that leave the row northwards on M3, M5 and M7. A 10 um channel has about 520
vertical tracks after the global router's reserve, so the buses spilled over
the macros, where M6 is the only horizontal layer (run 06). The positions
below are read from the routed database of run 12.

=========================  ========  ===========  ===========
from the core's west edge  width     x (um)       orientation
=========================  ========  ===========  ===========
end channel                14.486    0.000
B0                         16.72     14.486       R0
B1                         16.72     31.206       MY
channel                    18.576    47.926
B2                         16.72     66.502       R0
B3                         16.72     83.222       MY
channel                    18.576    99.942
B4                         16.72     118.518      R0
gap                        10.00     135.238
B5                         16.72     145.238      MY
channel                    18.576    161.958
B6                         16.72     180.534      R0
B7                         16.72     197.254      MY
channel                    18.576    213.974
F0                         16.72     232.550      R0
F1                         16.72     249.270      MY
end channel                14.486    265.990
=========================  ========  ===========  ===========

The fill buffers sit at the east end, nearest the engines. The row index
stands in the logic region north of the B3 and B4 channel, 10 um above the
row (MY, at x = 100.870 um and y = 94.032 um from the core's corner in run
12). Its pins face east, towards the row-index control in the middle third,
and it stays clear of the gap's mouth where the clock roots are (R18). The
flow finds every macro by its master and instance name and derives these
positions from the die.

Above the row, the ingress FIFOs and packers take the west third, the
allocator, bank arbiters, row-index control and spill and fill engine the
middle third under the AXI pins, and the engines, dispatch and refill ports
the east third. Soft placement blockages cover the channel mouths, and
macros have halos so that the rows beside them keep their tap cells.

Pins
----

The pin placer puts each interface on its edge, on M5 along the north and
south edges and on M4 along the west and east edges, with every pin kept 2 um
from the corners. The clock, reset, ring and test pins are held to the gap,
1 um in from each of its sides. Both layers have a 48 nm track pitch, and
neighbouring pins stand two tracks (0.096 um) apart. The die of run 12 is
284.796 um wide and 204.660 um high, which gives the room below. The last
column is where the pins stand in the routed database of run 12.

=============================  ===========  ====  ===================  =============  ==============================
interface                      edge, layer  pins  length for pins      even spacing   placed in run 12
=============================  ===========  ====  ===================  =============  ==============================
AXI4 master                    north, M5    624   280.8 um             0.45 um        x = 110.03 to 169.84 um
ingress lanes                  west, M4     168   200.7 um             1.19 um        y = 90.54 to 106.57 um
refill ports                   east, M4     376   200.7 um             0.53 um        y = 81.13 to 117.13 um
clocks, resets, ring, test     south, M5    58    8.0 um in the gap    0.14 um        x = 138.44 to 144.30 um
=============================  ===========  ====  ===================  =============  ==============================

Every edge has room to spare. At two tracks a pin the north edge holds 2,925
pins, each side edge 2,090 and the gap 83, so the interfaces take 21%, 8%,
18% and 70% of them. The placer does not spread the pins along the edge. It
packs each interface at 0.096 um in one group near the middle of its edge,
so the AXI pins take 59.8 um of the north edge (its centre is at
x = 142.40 um), the ingress pins 16.0 um and the refill pins 36.0 um of
their edges (centre at y = 102.33 um), and the south pins 5.9 um of the gap,
which runs from x = 137.40 to 147.40 um.

Signals use M1 to M7, and M8 and M9 carry power only.

Power grid
----------

The grid uses M1 and M2 rails, M5 straps across the cells and across the
macros' M4 supply pins, and an M8 and M9 mesh. Static IR drop is judged with
feed points at the assumed bump array of *Integration notes*, section Power
and static IR drop. The macros draw 4 mW each
(256 x 128) and 2 mW (256 x 64) at full load, 42 mW in all, as estimates.
The budget is 2.5% per rail at TT against the 3% limit. The standard-cell
power comes from the activity of the workload run.

Idle SRAMs
----------

A macro draws access power in every cycle in which its chip enable is high
at the clock edge, so the enables must stay low when there is nothing to do.
No macro is enabled at a clk_sb edge that follows three edges with rst_sb_n
low, until rst_sb_n rises again.

The block is idle while every reset pin is high, no ingress lane holds
valid, every accepted refill request has been answered to its last beat and
no other is presented, the AXI port has no valid raised and no burst
unanswered, and FREE_SEGS is at or above the low watermark. Once the block
has been idle for 576 clk_sb cycles, no macro is enabled for as long as it
stays idle.

Two background tasks set these terms. Eviction reads a row-index entry every
other cycle while the free count is below the low watermark, even when it
can free nothing (a head written with an error response, or only the tail of
an open row on chip). Reclaim passes one CONSUMED row every two cycles, so a
backlog of 256 rows ends within 512 cycles. The 576 cycles also cover the
sweep after rst_sb_n. Note that an engine abandoned by rst_rec_n reads its
row to the end without output (section Resets), and the block is not idle
before that read ends, although the ports do not show it.

Clock tree
----------

Each clock has its root buffer just above its pin at the south centre. The
clock tree builder makes the leaf clusters of every clock and the trees
behind the clock gates. For clk_sb the flow then replaces every level above
the register leaf drivers and the clock gates with a designed top level
(section Insertion delay and skew): the root buffer's own net runs up the
pin gap as the trunk, and at the gap's mouth one balanced tree starts for
each depth of the cells below, so that the register tree can be padded as a
whole at its top. clk_rec, clk_ed and clk_ring keep the builder's trees. Every leaf buffer,
one that drives registers and no other buffer of the tree, stands at the
centre of the registers it drives: the builder sets a buffer at a branch
point of its own topology, and where a clock gate's registers lie on both
sides of a bank pair those points fall inside the macros, from where
legalizing moved the leaf buffers of engine 3's window gates to bank 7's
edge, up to 50 um from their registers.

The SRAM clock pins are leaves of the clk_sb register tree, not a separate
tree, and are built to arrive about 15 ps before their input registers at
FF (about 25 ps at SS), which eases the 50 ps hold requirement of the SRAM
inputs. The clk_rec tree is delay-matched to clk_sb at its root, to within
20 ps at SS. Every register group of 16 bits or more with a common enable is
gated by an ICGx4_ASAP7_75t_L cell in ``sbuf_clock_gate``, with its test
enable on scan_en.

Sizes and margins
=================

Every figure in this section is a plan unless it is named as measured. Figures
that rest on the SRAM macros are estimates, because the macros have only a
typical view, and sign-off derates them by 10%. Measured figures are in
``runs/``.

Rates
-----

Ingress brings 4 elements per clk_ed cycle, 3.2 G elements/s or 3.0 per
clk_sb cycle, and each packer takes up to one element per clk_sb cycle
against the 0.75 that its lane brings. With the workload of *Ports and
registers*, section Workload, a level code is 6.5 bits on average, and a
block of 7.4 levels on average is 145 bits in 10.4 elements, or 13.9 bits per
element. The worst case is 33 bits per element.

Bank bandwidth
--------------

The eight single-port banks give 8 accesses per clk_sb cycle. Per bit per
element, the packers write 3.0/128 words per cycle, the DRAM writer reads the
same again, and NUM_ENGINES engines read 1/128 each.

=============================  ===================  ==================
case                           accesses per cycle   share of 8
=============================  ===================  ==================
workload, 4 engines            1.09                 14%
33-bit codes, 4 engines        2.58                 32%
33-bit codes, 6 engines        3.09                 39%
=============================  ===================  ==================

The arbiter serves engines first, then packers, then the DRAM writer, round
robin within each class. A requester that has been refused for 7 cycles
joins one round robin of every such requester, which is served ahead of the
classes. An engine's window holds up to two words ahead of its position,
which covers the wait behind a conflict.

Every bank request comes from flip-flops of its unit through one gate at
most. A packer raises its write request again only in the second cycle after
a grant, so it writes at most one word every two cycles, about twice its
worst case of 33/128 words per cycle. The DRAM writer's read credit for the
next cycle is worked out for both outcomes of its grant, so it can read one
word per cycle.

Fill-buffer bandwidth
---------------------

The two fill buffers are single-port and interleaved by word. Word w of region
slot k of engine e is in buffer w[0] at address {e, k, w[3:1]}, and beat j of
a slot's burst carries word 2j in bits [127:0], so one 256-bit R beat writes
the same address in both buffers in one cycle. With E engines all reading
filled data at b bits per element, reads need E b / 128 accesses per cycle and
the fill writes as many again, against the buffers' 2. Engine reads take the
buffers ahead of beat writes. A beat waits in the two-entry R slice, whose
rready falls while it is full, and a full slice writes its beat first, so the
writes use the cycles that the reads leave free and no beat is lost. The
buffers therefore
keep the full rate while E b is at most 128, that is b at most 32 bits for 4
engines and 21 bits for 6. The workload needs 0.87 accesses per cycle with 4
engines. With every engine reading filled 33-bit codes the need is 2.06, and
that corner case runs about 3% below one element per cycle (R19).

Each engine owns a fill region of 4 segments. At 33 bits per element an
engine consumes a segment in 62 cycles, so three segments in flight cover an
AXI read latency of about 186 clk_sb cycles (174 ns), and at 13.9 bits about
440 cycles.

DRAM ring bandwidth
-------------------

The AXI port moves 256 bits per clk_sb cycle in each direction, 34.1 GB/s,
which equals the peak of one x32 LPDDR5X-8533 channel. Write data comes from
one bank read of 128 bits per cycle, so writes move at most half that,
17.1 GB/s. Every complete segment is written once, and a row's last segment
is padded.

=============================================  =============  ==============
traffic                                        workload       33-bit codes
=============================================  =============  ==============
writes, at the ingress rate, with padding      5.7 GB/s       13.2 GB/s
reads, when every engine reads from the ring   7.4 GB/s       17.6 GB/s
=============================================  =============  ==============

The workload reads its rows on chip, so it uses only the write figure, 33%
of the write path. Writes of 33-bit codes use 77% of it. The worst case
together, 30.8 GB/s, is 90% of the channel's peak, and the channel is shared
with the rest of the decoder.

The default RING_SIZE of 10 gives each lane 1,024 slots (256 KiB) and the
ring 1 MiB. A workload row of 256 blocks fills 19 slots, and three frames of
it are 51 rows per lane or 969 slots, which fit. A stream with larger rows
needs a larger RING_SIZE, up to 16 (64 MiB).

Ingress FIFO and refill buffer
------------------------------

An ingress FIFO of 16 entries covers the round trip of the Gray pointers
through two-stage synchronizers (about 6 clk_ed cycles) at one element per
clk_ed cycle. The refill port's 8 entries cover the pointer and ready paths
between the engine and the clk_rec output register, so a port streams without
gaps while rsp_ready stays at 1.

Refill latency
--------------

The latency is counted in clk_sb cycles from the clk_rec edge that accepts a
request to the clk_rec edge that presents the first element of the row's
first block record, for a resident row without contention (R4). The limit is
12, and the read path takes 10. The table gives the clk_sb edge, counted from
the accepting clk_rec edge, at which each stage is registered.

=====  ================================================================
edge   stage
=====  ================================================================
0      request captured in the port's edge register
1      dispatcher starts an idle engine
2      row-index take granted, address in the SRAM wrapper
4      take answered, entry loaded into the engine, ROW_START queued
5      first bank read granted, address in the bank wrapper
6      bank macro read
7      first word loaded into the window
8      first decode step registered
9      MODE_LO written to the engine's output queue
10     MODE_LO presented by the port's response registers
=====  ================================================================

Every request from an engine to the store side leaves the engine from a
flip-flop. For a row whose first segment is on chip, the take answer sets the
engine's bank request flip-flop directly, so the first bank read is granted
one cycle after the answer and the path from the row-index read stops at that
flip-flop. The dispatcher's start pulse goes straight into the engine's take
request flip-flop. In
the cycle after edge 9 the element passes from the engine's output queue to
the port. The port's response registers take an element that is written to
the port buffer in the clk_sb cycle ending at a clk_rec edge straight from
the write data, so it is presented at edge 10.

Unpack loop
-----------

The bit-position loop sets the element rate and must close in one clk_sb
cycle. It runs from the 8-bit position register through a 7-level shifter
that aligns the 17 bits at the position, a first-one detect in each 4-bit
group of those bits, and a select of the next position. Every code length
2z + 1 is odd, so each candidate next position, position + 2z + 1 for z = 0
to 16, is formed from the position alone before the count is known. Each
group selects among its own four candidates, and a two-level select over the
groups that hold a one picks the result, so no adder follows the count. A
mode record moves the position by 64. The end-of-row test compares the row's
length with the current position, not the next, which keeps it off the loop.

The 64-bit field shifter and the window shift are driven from an inverted
copy of the position register. Its fanout then stays off the loop, and
because it is inverted, synthesis does not merge it with the loop register.

Synthesized alone at SS with scan flip-flops and no wire load, the loop
takes 620 ps of the 937.5 ps period, which leaves about 300 ps for wire,
placement and clock uncertainty.

Bank read path
--------------

A bank read leaves the macro 218 ps after its clock (240 ps with the 10%
derate, an estimate). With 30 ps of uncertainty and 25 ps of setup, about
640 ps remain for the read crossbar and the wire to the reader's register.

The read crossbar is built to the floorplan. The banks are placed in pairs
along the south edge with their pins facing the channels between them: bank
0 alone faces the west end channel, banks 1 and 2, 3 and 4, and 5 and 6 face
one channel each, and bank 7 faces a channel with a fill buffer. The first
level (``sbuf_read_select``, one instance a channel) selects among the banks
of one channel for each reader, and synthesis maps it apart, so that no
first-level gate takes data from two channels; the second level ORs the
five channels' selections. The macros block M1 to M4, so a wire can cross
the macro row horizontally only on M6 and otherwise runs along the top of
the row.

Each read pin drives one buffer (BUFx4f), which the floorplan stands at the
top of the channel that the pin faces and keeps fixed through global
placement (``flow/floorplan.tcl``; ``make check-floorplan`` checks that
every read pin drives one cell alone, in its channel). The macro's weak
read driver then drives only a net up its own channel, and a standard cell
drives the rest. Two other arrangements were laid out and left:

- Left to the placer (runs 24 to 26), the first-level gates of every
  channel stood together at the bottom of the three middle channels, and
  each read net ran there from its bank's pins; in run 26 the read nets
  were routed 1.71 times their half perimeter, and a detoured one cost 401
  ps at SS (``runs/r26_all_mends.rst``).
- The first-level gates fixed in their own channels beside the read pins
  (run 27) send five readers' 640 outputs a channel across the row to the
  second level: 24% more wire at placement, and a global route over
  capacity on M4 and M6 all along the macro row
  (``runs/r27_r28_read_buffers.rst``).

With the buffers (run 28), the placer stands the crossbar above the middle
of the row and in the pin gap and the channel of banks 5 and 6 (1,259 of
its 2,690 first-level gates stand in the row), the global route
needs 5 extra iterations against 15 in run 26, and setup after its repairs
is -39.85 ps against -120.29 ps (``runs/r27_r28_read_buffers.rst``).

Insertion delay and skew
------------------------

==================================  ==================  ==================
item                                budget              limit
==================================  ==================  ==================
clk_sb insertion at SS              320 ps              350 ps
clk_rec insertion at SS             within 20 ps of     within 40 ps of
                                    clk_sb              clk_sb
clk_ed insertion at SS              300 ps              350 ps
skew within each domain             60 ps               80 ps
==================================  ==================  ==================

The farthest clk_sb sink is about 320 um of route from the gap's mouth, which
sets its budget (R18).

The depth of the clk_sb tree follows from the die, the sinks and the cell
delays. clk_sb has 6,047 ungated registers in 313 leaf clusters and 245
clock gates in front of 9,951 registers. The builder's tree behind a gate
has two levels for 241 of them and three for the four gates of 256 to 260
registers in the spill unit, so a gate sits three or four stages above its
registers and a register leaf driver one.

At SS a BUFx24 (SLVT) takes 27.6 ps into 23 fF and 33.3 ps into 46 fF with
a 20 ps input slew, about 0.23 ps per fF, and M5 has 0.172 fF and 19.3 ohm
per um. A branch of 70 um to one buffer therefore costs its driver about
3 ps and adds about 8 ps of wire delay, against roughly 25 ps for the next
buffer, so a level of the top tree can drive a few branches of that length
without being wire-bound, and a fanout of 8 at most keeps each net under
about 40 fF where its loads are close. With that fanout the 241 gates need
three levels (8 squared is 64), split as evenly as possible into 7, then 6,
then at most 6 gates on a net, and the 313 register leaf drivers need three
levels as well (7, 7 and 7). A net whose loads spread over more than 100 um
(half perimeter) is split once more. Each buffer is placed at the point of
its group's bounding box nearest its driver, so that no path turns back.

The trunk ends at the mouth of the pin gap, 6 um above the macro row
(y = 92 um), and not at the centre of the logic region (y = 144 um). The
latest clock gates sit at the two ends of the row's top edge and in the
east channels of the row, for example at (33, 86) and (268, 21) um, and
every sink south of the region's centre would travel 52 um north and back.
The 92 um trunk is the root buffer's own net, with the three tops of the
depth trees as its loads.

The following table gives the stages of the latest clk_sb register on run
14's placement (``scripts/tree_trial.tcl`` with the flow's options, M5 wire
estimates, before padding).

====================================================  =============  ===========
stage                                                 delay (ps)     arrival (ps)
====================================================  =============  ===========
port                                                  6.5            6.5
root buffer (BUFx24), trunk with 3 loads, 22.5 fF     26.1           32.6
trunk wire, top of the gates' tree, 7 loads, 61.3 fF  62.0           94.6
first branch, 6 loads, 35.0 fF                        42.1           136.7
wire to the second branch, 6 gates, 22.9 fF           62.6           199.3
clock gate (ICGx4)                                    40.2           239.5
gated tree, two levels                                86.9           326.4
leaf wire to the register                             23.8           350.2
====================================================  =============  ===========

Against the builder's own top level on the same placement the latest
register moved from 384.9 to 350.2 ps and the mean from 319.5 to 262.4 ps,
with 406.1 ps at most with M3 estimates (463.2 before). The plan's 320 ps
is not yet met, since three stages of this path are still wire-bound: the
gates' top drives seven branches on 61 fF, the second branch reaches the
packer gates at the west end over a long wire, and the builder's gated tree
spends 57 ps in its leaf level and 24 ps in the wire to the register.
clk_ed keeps the builder's tree, because its registers all sit in the west
third. The same top level raised its latest register from 311.9 to
339.6 ps.

The wider spread before padding is paid for at the padding step. In a run of
the tree stage on run 14's placement with this top level, the clk_sb leaf
nets spanned 188.7 to 349.5 ps before padding and 308.9 to 355.8 ps after it
(run 14: 343.9 to 384.3 ps), with 988 padding buffers on leaf nets and 36 on
branches (run 14: 825 and 34). After legalization the register clock pins
arrived at 259.6 to 376.1 ps at SS (run 14: 289.6 to 413.7 ps) and setup
before repair was -195.8 ps at 333 endpoints (run 14: -264.6 ps at 709).
That trial was stopped in setup repair, so hold repair and the routed
figures of this tree are not yet measured.

Hold cells
----------

Hold buffers and delay cells may take at most 10% of the standard-cell area,
and the plan uses 8%. The areas below are the shares of the 16,779 um2 of
standard cells in the routed database of run 12 (section Core size), where
the limit is 1,678 um2. Run 12 used 948.9 um2 (5.66%, 13,017 cells).

============================  ==========  =========  ======================================  ==========================
path group                    share       um2        basis                                   run 12, cells and share
============================  ==========  =========  ======================================  ==========================
SRAM inputs                   3.5%        587        1,454 input pins                        548, 0.24%
scan chains                   2.5%        419        19,294 flip-flops in 16 chains          7,878, 3.42%
clk_sb to clk_rec             1%          168        402 clk_rec registers                   383, 0.17%
other paths                   1%          168        other D pins and the ports              4,208, 1.83%
total                         8%          1,342                                              13,017, 5.66%
============================  ==========  =========  ======================================  ==========================

The run 12 column counts each hold cell once, under the class of the
endpoint with the least slack among those it feeds, timed in shift at FF
(``scripts/cell_mix.tcl``). The scan chains took more than their share
because they were stitched by location before the clock tree, so that 14,052
of the SI hops joined flops on different leaf nets. The chains are now
stitched again along the leaf nets after the tree (section Test), which cut
those hops to 2,654 on run 12's placement.

The SRAM inputs take the largest share because the macro asks for 50 ps of
hold at its pins and the fast corner's clock-to-output of the wrapper's
input registers is small. The 15 ps early SRAM clock at FF reduces it, while
a constant offset cannot hold at every corner (R17).

Other budgets
-------------

=======================================  =====================================  ============
item                                     budget                                 limit
=======================================  =====================================  ============
SLVT cells                               25% of cells                           32%
static IR drop at TT                     2.5% per rail                          3%
synthesized cells                        about 93,000 (early estimate 50,000)   100,000
die area                                 54% utilization at 1.4:1               60,520 um2
=======================================  =====================================  ============

The cell limit is a ceiling, and the planned size follows section Units. The
die area is the outline fixed at RTL freeze from the areas of run 12 (section
Core size), and the sign-off command judges it as the goal die_area_um2.

Test
====

The design has full scan with 16 chains, balanced to within one flip-flop.
Scan is inserted after placement by the project's own script, by location,
because the flow's scan replacement fails on ASAP7. A chain crosses clock
domains only through a lockup latch (DLLx1) and never ends on the first stage
of a synchronizer. OpenSTA passes no clock edge through an ICG whose test
enable is held at 1, so the flow's constraints leave scan_en and test_mode
free and only the sign-off modes set them by case analysis (R16).

After the clock tree is built, each run of a chain between lockup latches
is stitched again leaf net by leaf net, in a serpentine over the leaf
clusters, with the chain's lengths, latches and ends kept. Most SI hops then
join two flip-flops on one leaf net, where the clock skew is nearly zero and
the hop needs no hold buffer.

The RTL ties scan_out to 0. In the layout each scan_out is driven by an AND2
of its chain's last flip-flop and scan_en, so it stays at 0 in the
functional mode, as in the RTL.

In ``func`` the timer still times the paths into the SI pins of the scan
flip-flops, because the kit's Liberty gives the SI setup and hold checks no
condition on SE, although no flip-flop captures SI with scan_en at 0. Paths
inside one clock and across the related clk_sb and clk_rec are timed as they
stand. The chains also pass from clk_rec to clk_ed and from clk_ed to
clk_ring through lockup latches, and these are the only paths between those
clocks. Timed against the nearest unrelated edges they would have 312 ps
(a clk_rec fall to a clk_ed rise), so both the flow and ``func`` bound them
to one clk_sb period, like the functional crossings, and ``func`` drops their
hold check. ``shift`` times them for setup and hold with the four clocks
from one source.

Verification
============

Testbench
---------

The testbench is written from this specification and *Ports and registers*
by an engineer other than the RTL's authors. It checks every refill output
against a transaction-level reference model, checks every handshake, and
ends with BENCH PASS. Its runs are listed below.

==============  ======================================================================
run             traffic
==============  ======================================================================
workload        sustained traffic of section Workload on every lane and port
latency         single requests for resident rows
spill           RING_SIZE 6, so the lane regions wrap, 320 rows so that row
                numbers wrap, more live rows than on-chip segments, reads out of
                order under eviction, then the rate of rows read back from the
                ring with WATERMARK 0x20FF (four engines and one engine on 33-bit
                codes, four engines on workload codes)
large_row       RING_SIZE 8, one row larger than the on-chip store, read from the
                ring once closed, while the other lanes' rows are read as they
                close
reset_ed        a ROW_START waiting for its number in the packer and the next
                ROW_START still in the FIFO at rst_ed_n (RING_SIZE 4), then
                rst_ed_n alone in mid-traffic, then a transfer in the first
                cycle, then the same with test_mode high, then a ROW_START
                that transfers at the first clk_ed edge after the pin falls,
                at four phases of the fall, each followed by later rows
reset_sb        rst_sb_n alone in mid-traffic, then a transfer in the first cycle
reset_rec       rst_rec_n alone in mid-traffic, then a request in the first cycle
reset_ring      rst_ring_n alone in mid-traffic, then a frame in the first cycle,
                then a read of this node and a frame for node 9 whose headers
                arrive at the first clk_ring edge after the release
collide         two ports on one row, a read at the write front, absent rows,
                and short rows asked for 64 clk_sb after their ROW_START while
                the other ports ask back to back for absent rows and the other
                lanes hold ROW_STARTs that wait for their numbers
axi_error       write and read error responses
ring_regs       every register through the ring, writes ignored while enabled
wavefront       wavefront-dependent consumers on all four ports
==============  ======================================================================

Blocks with 0, 1 and 1024 levels, and levels of 32767 and -32768, appear in
these runs.

Unit benches
------------

Each side of the core also has its own benches, which drive a unit's
internal interfaces directly and reach cases that are hard to force from
the ports.

==================  ==========================================================================
bench               units and cases
==================  ==========================================================================
tests/unit/r1       unpack engine alone (edge levels, empty rows and blocks, rows in the ring,
                    reads at the write front, abandon), and dispatch, engines and refill
                    ports together (latency, rate, two requests on one row, ENABLE falling,
                    port and core resets, served-row count)
tests/unit/r2       packer, bank array, allocator, row index and spill and fill engine alone,
                    and the store side of the whole block with rows that outgrow the banks
==================  ==========================================================================

Model checking
--------------

The segment and row life cycle is model-checked in Murphi. ``model/msg.m``
models the messages between the packers, allocator, row index, spill and fill
engine, DRAM ring and engines, and every receiver asserts that a message fits
its state. ``model/index_pipe.m`` models the row-index pipeline cycle by
cycle with its SRAM wrapper, state, held and on-chip flip-flops, bypass and
every client. ``make model`` runs them outside CI through ``model/run.sh``,
each on 4 threads with a limit of 300 s, and fails on any assertion,
invariant, deadlock or time-out. The message model runs in three
configurations.

=============  ==============================================================  ==========  ======
run            configuration                                                   states      time
=============  ==============================================================  ==========  ======
msg_two_lanes  2 lanes, 2 row numbers, 2 ports, 3 segments of 2 words, rows    23,443,009  189 s
               of up to 2 segments, 2 ring slots per lane
msg_one_lane   as msg_two_lanes with 1 lane, so both ports read rows of one    1,186,373   8 s
               lane region
msg_long_rows  as msg_two_lanes with rows of up to 4 segments of 1 word,       12,775,727  104 s
               longer than the on-chip store and the ring region
index_pipe     1 packer, 2 engines, eviction, reclaim, 2 row numbers,          25,813,064  155 s
               3 segments, rows of up to 2 segments
=============  ==============================================================  ==========  ======

Every run completed with no error. The times come from one run on a shared
machine under load. The message model uses a lane quota of 1 unwritten
segment, a reserve of 2, eviction below 3 free segments and up to 2
outstanding AXI writes, answered in order with OKAY or an error.

The message model checks ownership (a segment belongs to one row and is never
freed while a reader, its packer or its ring write still needs it), data (a
reader reads only its row's segments, in order, from the chip or from a slot
whose write was answered and not reclaimed), order (segment s of a row is
written at slot first_slot + s) and deadlock, with ports that follow a
wavefront. The pipeline model checks that every operation sees the entry that
execution in grant order would give it, that eviction never changes a held
row, and that two engines never hold one row. Each property was shown to
fail when the rule behind it was removed.

The rules that the models forced are stated in the sections above. Three
more follow from them. The reserve for the lane that writes the oldest
unconsumed row must be at least 2 segments, because that row's open tail
stays allocated, and the reserve of 4 meets it. A lane region must hold the
largest row of its lane, which for rows of 255 segments means a RING_SIZE of
at least 8. A port asks for a row only after the row has started, because a
request for a FREE row gets ROW_ABSENT.

The models found the faults below, each now fixed in the rules above and
each a case for the testbench.

===  ===============  ===================================================================================
id   model            case
===  ===============  ===================================================================================
C1   message model    An open row's only complete segment has been written, and eviction runs before
                      the packer allocates the next segment. The tail was evicted and freed, and the
                      packer then wrote the link of a segment that another row owned.
C2   message model    A row ends with a partial segment and the next ROW_START follows at once in the
                      same lane. The padded segment was pushed after the new row had taken its
                      first_slot, so a reader of the new row from the ring got the old row's segment.
C3   message model    With a reserve of 1 segment, the oldest row is open and read at its write front
                      while a younger row's reader waits for it. Every segment ends up held by an open
                      tail or a waiting reader.
C4   message model    As C3, with the oldest row's lane treated like any other and a write error that
                      leaves a younger row's segment on chip. The model deadlocks.
C5   message model    A ring region of 1 slot with rows of 4 segments and a reserve of 2. The model
                      deadlocks, because the oldest row's segments beyond the region stay unwritten.
P1   pipeline model   An eviction of row r is granted, and a take of r is granted in the next cycle.
                      The eviction moved the head of a row that was already held.
===  ===============  ===================================================================================

The message model makes every row-index operation atomic, since the
pipeline model covers their timing, and folds a bank write and its committed
word count into one step. It has one fill region of one segment per engine
and runs retire and reclaim as soon as a row is consumed. It leaves out AXI
read errors, register access, resets, the ingress FIFOs, the bank arbiter
and the refill output path, where ports always drain. An engine abandoned by
a port reset reads to the end of its row like any other, so abandoning is
covered as a normal read. The eviction scan may pick any candidate. There is
one port per engine, so the dispatch of next-row requests to spare engines
is left to the wavefront run. The lane quota is never reached at these
sizes, and only the large_row run checks it. Progress is checked as freedom
from deadlock, and livelock is not checked by ``make model``. The pipeline
model has one packer, two row numbers and no word counts, segments without
contents, a ring write that completes at any time, and reader frees folded
into reclaim. Any pending request may be granted in any legal cycle, which
covers every fixed priority.
