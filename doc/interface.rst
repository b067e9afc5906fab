===================
Ports and registers
===================

The syntax buffer ``sbuf`` sits between the entropy cluster and the wavefront
reconstruction engines of one decoding pipe. It accepts syntax elements on four
ingress lanes, packs each block row into bit-packed records, keeps cold rows in
a ring in DRAM through its AXI4 master port, and returns any row, in any order,
on one of four refill ports. A node on the chip's register ring configures it.
Everything below can be observed at the ports, so you can verify the block
from them alone.

Clocks
======

Every port belongs to one of four clocks. Each reset pin is asserted
asynchronously and released through a synchronizer in its own domain.

========  =========  ============================================  ===========
clock     period     relation                                      reset pin
========  =========  ============================================  ===========
clk_sb    0.9375 ns  core clock, drives the AXI port               rst_sb_n
clk_rec   1.875 ns   clk_sb divided by 2, rising edges aligned     rst_rec_n
clk_ed    1.25 ns    asynchronous to the others                    rst_ed_n
clk_ring  10 ns      asynchronous to the others                    rst_ring_n
========  =========  ============================================  ===========

All reset pins are active low. Every output comes straight from a
flip-flop, except that ring_out selects a holding register in the first
clk_ring cycle after the ring node leaves reset, and an output changes only
after a rising edge of its clock. Every
input is registered at the block edge except six: refillN_rsp_ready, which
drives the load of the port's response registers directly, axi_awready,
axi_wready and axi_arready, which load their channel's output registers, and
axi_bvalid and axi_rvalid, which capture into the response buffers.

Elements
========

An element is a 32-bit value with an 8-bit tag. The same encoding is used at
ingress and at refill.

====  ==========  =========================================  ==========================================
tag   name        value at ingress                           value at refill
====  ==========  =========================================  ==========================================
0x01  MODE_LO     mode record bits [31:0]                    as accepted
0x02  MODE_HI     mode record bits [63:32]                   as accepted
0x03  LEVEL       signed level, two's complement             sign-extended, clamped to 16 bits
0x04  EOB         ignored                                    0
0x05  ROW_START   [7:0] row, [15:8] frame, [31:16] ignored   {16'b0, frame, row}
0x06  ROW_END     ignored                                    {29'b0, protocol, bad, truncated}
0x07  ROW_ABSENT  not accepted (protocol error)              {24'b0, row}, always with last
====  ==========  =========================================  ==========================================

The mode record (prediction mode, motion vectors, reference index, QP and
coded flags) is opaque to the block and comes back bit for bit. A level must
lie in -32768 to 32767. The flags in the ROW_END value at refill are:

===  ==========  ===============================================================
bit  flag        set when
===  ==========  ===============================================================
0    truncated   the row was closed by a reset of clk_ed, or cut at its size limit
1    bad         an AXI write or read for one of the row's segments had an error
2    protocol    an element of the row was dropped, a level was clamped, or the
                 row was cut at its size limit
===  ==========  ===============================================================

Rows and blocks
---------------

A row at ingress is a ROW_START, zero or more blocks and a ROW_END. A block is
a MODE_LO, a MODE_HI, zero or more LEVEL elements and an EOB. Each lane checks
this order with the states below. An element that its state does not accept is
a protocol error. It is dropped, STATUS.PROTOCOL is set and the state does not
change. If a row is open, its protocol flag is set too. Any tag other than
0x01 to 0x06 is a protocol error in every state.

===========  ===================  ===========
state        accepted element     next state
===========  ===================  ===========
between      ROW_START            in row
in row       MODE_LO              mode
in row       ROW_END              between
mode         MODE_HI              levels
levels       LEVEL                levels
levels       EOB                  in row
===========  ===================  ===========

A lane starts in the state "between" after every reset that reaches it.
A LEVEL outside the 16-bit range is accepted, clamped to -32768 or 32767 and
stored. It also sets STATUS.PROTOCOL and the row's protocol flag.

A row holds at most 255 segments, 522,240 bits of records. Once a row has
passed 522,143 bits, the next code is replaced by an EOB if a block is open,
and every later element of the row up to its ROW_END is dropped. The row gets
the truncated and protocol flags, and STATUS.PROTOCOL is set, when any element
other than the row's ROW_END follows the crossing, the open block's own EOB
included (it then counts as replaced). A ROW_END right after the crossing sets
neither. A workload row reaches the limit after about 3,500 blocks.

At refill a row comes back as its ROW_START, then every accepted block in
order (MODE_LO, MODE_HI, its levels, EOB), then its ROW_END with last set.
Dropped elements do not appear. ROW_START and ROW_END are not stored, so
their values at refill are rebuilt as the table above shows.

Row numbers
-----------

The row number is a running number modulo 256 over the pipe, across frames.
Each number names one row-index entry, whose state is one of the following.

==========  ==================================================================
state       meaning
==========  ==================================================================
FREE        the number is not in use
OPEN        a lane accepted its ROW_START and is still writing the row
CLOSED      the lane accepted its ROW_END
CONSUMED    an engine has read the row to its end, or abandoned it
==========  ==================================================================

Row numbers start at 0 after rst_sb_n and follow the running order from
there, with no number skipped. Rows are freed in that order, so a CONSUMED
row becomes FREE only once every row with an earlier number is CONSUMED too,
and a skipped number stops the freeing of every later row. The lanes may
start their rows in any order. A ROW_START for a number that is not FREE
waits in its packer until it is, and that lane accepts nothing more in the
meantime (its ready falls once its FIFO is full). Every row must therefore be
requested and read to its end, because a row that is never consumed keeps
every later number from becoming FREE, and the lanes stall when the numbers
come round again.

Ingress lanes
=============

Lane N (N = 0 to 3) has the ports below, all in clk_ed.

================  ===  =====  ================================================
port              dir  width  function
================  ===  =====  ================================================
ingressN_data     in   32     element value
ingressN_tag      in   8      element tag
ingressN_valid    in   1      element present
ingressN_ready    out  1      lane can accept
================  ===  =====  ================================================

An element transfers on a rising edge of clk_ed where valid and ready are both
1. Once valid is high it must stay high, with data and tag stable, until the
element transfers. Ready may be high while valid is low. Each lane keeps its
elements in order, and lanes are independent of each other.

Ready is low while the lane's FIFO (16 elements) is full, while rst_ed_n or
rst_sb_n is asserted, until the row-index sweep that follows rst_sb_n has
finished, and while CTRL.ENABLE is 0. Ready falls on the first rising edge of
clk_ed after rst_ed_n is asserted, so an element can still transfer at that
edge, and it is packed like the ones before it. Ready falls on the third rising edge after rst_sb_n is asserted (the
fourth if the pin falls just before an edge), and elements taken before then
are lost with the core. The sweep and CTRL.ENABLE reach clk_ed through a
synchronizer, so ready follows them by two to three clk_ed cycles. A lane can
accept one element per clk_ed cycle without a break.

Refill ports
============

Port N (N = 0 to 3) has the ports below, all in clk_rec.

==================  ===  =====  ==============================================
port                dir  width  function
==================  ===  =====  ==============================================
refillN_req_row     in   8      row number requested
refillN_req_valid   in   1      request present
refillN_req_ready   out  1      port can accept a request
refillN_rsp_data    out  64     element 0 in [31:0], element 1 in [63:32]
refillN_rsp_tag     out  16     tag 0 in [7:0], tag 1 in [15:8]
refillN_rsp_valid   out  2      bit k set: element k present
refillN_rsp_last    out  1      the last present element ends its row
refillN_rsp_ready   in   1      receiver takes the beat
==================  ===  =====  ==============================================

Requests
--------

A request transfers on a rising edge of clk_rec where req_valid and req_ready
are both 1, with the same holding rule as the ingress lanes. A port holds at
most two requests, the current row and the next. It holds a request from the
edge that accepts it until the request's last element has entered the port's
output buffer, which can be a few clk_rec cycles before the beat with
rsp_last transfers. Req_ready is low while the port holds two requests, and
it may also stay low for a few cycles after a request is accepted. It is low
as well while rst_rec_n or rst_sb_n is asserted, until the
row-index sweep after rst_sb_n has finished, and while CTRL.ENABLE is 0.
Req_ready and rsp_valid are low from the second clk_rec edge after rst_rec_n
or rst_sb_n falls. A request accepted on the edges before is dropped without
an answer, and a beat that transfers then is delivered, and counted in
ROWS_SERVED if it ends a row.
A request already accepted is served to its end even if CTRL.ENABLE falls.

Every request is answered with one whole row, or with one ROW_ABSENT element,
which carries last. ROW_ABSENT is the answer when, at the time an engine takes
the request, the row's state is FREE or CONSUMED or another engine holds the
row. A port answers its requests in the order it accepted them, and never
starts a row before the previous one has ended.

Responses
---------

A beat carries one or two elements. rsp_valid is 2'b01 for one element in
slot 0 and 2'b11 for two. 2'b10 never occurs, and 2'b00 means no beat. A beat
transfers on a rising edge of clk_rec where rsp_valid is not 0 and rsp_ready
is 1. While rsp_ready is 0 the beat and all its fields hold. rsp_last is set
on the beat whose last present element is a ROW_END or ROW_ABSENT. The end of
a row always ends its beat, so one beat never holds elements of two rows.
A port can deliver two elements per clk_rec cycle, which is one per clk_sb
cycle from its engine.

Engines and dispatch
--------------------

The block has a pool of ``NUM_ENGINES`` unpack engines (4 in this build, one
of 4, 5 or 6 by the size parameter). Accepted requests are assigned to idle
engines oldest first, and requests accepted on the same edge go in port order
(port 0 first). A port's current request can always take an engine. A port's
next request can take an engine early, while its current row still drains,
only if fewer than ``NUM_ENGINES - 4`` engines already hold next-row requests,
so with 4 engines a port's next row starts only after its current row has left
its engine. This keeps an engine free for every port's current row and avoids
the deadlock in which wavefront consumers wait on a row that no engine serves.

Rates and latency
=================

The block's rate and latency goals are judged from three figures that the
testbench prints.

=============================  ==============================================================  ==========
figure                         definition                                                      goal
=============================  ==============================================================  ==========
``ingress_rate``               elements accepted per clk_ed cycle over all four lanes          at least 3.96
``refill_rate``                elements per clk_sb cycle per engine that holds a request       at least 0.99
``refill_latency_cycles``      clk_sb cycles from the request to the first record (below)      at most 12
=============================  ==============================================================  ==========

The two rates are counted over a steady-state window of the workload run,
after the first rows have been read and before the sources stop. The refill
rate is promised for the workload and for rows read back from the ring within
the bound of the *sbuf specification*, section Fill-buffer bandwidth. Rows
whose segments line up bank for bank, read in step by several engines, may run
slower, for example rows of exactly eight 33-bit segments written one after
another and started together on four engines while three packers write. For
the count of engines, a request is taken as holding an engine from the clk_rec
edge that accepts it to the edge that transfers its last beat. With 4 engines
a port's second request holds no engine until its first has ended, so you
count, in each cycle, the ports that have at least one such request.

The latency is counted from the clk_rec edge that accepts a request to the
clk_rec edge that presents the first element of the row's first block record
(its MODE_LO), for a CLOSED row whose segments are all on chip, with no other
request pending or being served. It is always an even number of clk_sb
cycles. The design takes 10.

Workload
--------

The workload is the traffic for which the rates are stated. Lane N sends
rows N, N + 4, N + 8 and so on (modulo 256), each of 256 blocks, with no idle
cycles, and the frame number advances every 68 rows. The level count of a block is
0 with probability 1/8 and otherwise uniform in 1 to 16. The magnitude of each
level is drawn from the classes below, uniformly within its class, and its
sign is positive or negative with equal probability.

=================  ===========  ==================
magnitude          probability  code length (bits)
=================  ===========  ==================
1                  1/2          3
2 to 3             1/4          5
4 to 15            1/8          7 to 9
16 to 255          1/16         11 to 17
256 to 32767       1/16         19 to 31
=================  ===========  ==================

Port N requests the rows of lane N in order, each no earlier than 64 clk_sb
cycles after its ROW_END was accepted at ingress, and holds rsp_ready at 1.
A row of 256 blocks is about 2,670 elements in 19 segments. Each port can read
faster than its lane writes, so the rows being read are still on chip and the
few cycles at the start of each row cost less than 0.5% of the rate.

AXI master
==========

The AXI4 master runs on clk_sb. It writes every complete segment to the ring
in DRAM and reads segments back when an engine needs a row that is no longer
on chip.

=============  ===  =====  =================================================
port           dir  width  function
=============  ===  =====  =================================================
axi_awaddr     out  40     write burst address
axi_awlen      out  8      always 7 (8 beats)
axi_awvalid    out  1
axi_awready    in   1
axi_wdata      out  256    write data
axi_wlast      out  1      set on the 8th beat
axi_wvalid     out  1
axi_wready     in   1
axi_bresp      in   2      write response
axi_bvalid     in   1
axi_bready     out  1
axi_araddr     out  40     read burst address
axi_arlen      out  8      always 7 (8 beats)
axi_arvalid    out  1
axi_arready    in   1
axi_rdata      in   256    read data
axi_rresp      in   2      read response
axi_rlast      in   1
axi_rvalid     in   1
axi_rready     out  1
=============  ===  =====  =================================================

Every burst is 8 beats of 32 bytes with incrementing addresses, all strobes
set, and ID 0. These and the other fixed fields are not ports, and
*Integration notes*, section AXI tie-offs, gives their values. A burst moves
one 256-byte ring slot, which holds one 2-kbit segment. Because every burst
uses ID 0, the interconnect must return responses in order. The block may
have several bursts outstanding in each direction.

Ring addressing
---------------

The ring is split into four equal lane regions of 2^RING_SIZE slots. Slot s of
lane L is at the byte address

  (RING_BASE << 8) + ((L << RING_SIZE) + s) << 8

The whole ring must lie below 2^40. Each lane writes its
segments in production order, at slots 0, 1, 2 and so on, wrapping at the
end of the region. Its write slot never overtakes the first slot of its
oldest row that is not yet FREE. When the region is full the lane stalls, so
a region must be larger than the largest row that its lane writes. After
RING_BASE or RING_SIZE changes, each lane goes on from its write counter
taken modulo the new region size (at RING_SIZE 2, counters 37, 45, 42 and 43
give first slots 1, 1, 2 and 3), and only rst_sb_n returns the lanes to
slot 0.

Error responses
---------------

A response other than OKAY (2'b00) is an error. A write error sets
STATUS.AXI_WRITE_ERROR and marks the row of that segment bad. A read error
sets STATUS.AXI_READ_ERROR and marks the row being read bad. A write error
for a row that has been consumed in the meantime only sets
STATUS.AXI_WRITE_ERROR. A slot is read only after its write was answered
OKAY. For a bad row, only the ROW_END is
defined: it carries the bad flag and last. The number and values of the
elements before it are free, because the segment may be lost.

Register ring
=============

The ring node runs on clk_ring, one byte per cycle.

========  ===  =====  ========================================
port      dir  width  function
========  ===  =====  ========================================
ring_in   in   8      byte from the previous node
ring_out  out  8      byte to the next node
========  ===  =====  ========================================

A byte with bit 7 at 0 is idle. A frame is six bytes on consecutive cycles:
a header H, an address A and four data bytes D3 to D0, most significant
first.

======  ============================================================
byte    content
======  ============================================================
H       {1'b1, response, write, node[4:0]}
A       register byte address
D3..D0  write data, or read data in a response (don't care in a read request)
======  ============================================================

The block is node 3. It forwards every byte that is not part of its own
request or response, idle bytes included. A byte passes an input register and
an output register, so it leaves on ring_out two clk_ring cycles after it
arrives on ring_in. A request (response bit 0) addressed to node 3 is removed
and replaced by idle bytes (0x00). The node then makes the access in clk_sb
and sends a response frame {1'b1, 1'b1, write, 5'd3}, A, D, where D is the
register's value for a read and the written data for a write. It starts the
response only on a cycle in which it is not forwarding a frame. The ring
master must keep one request outstanding on the ring at a time and wait for
its response.

Registers
=========

Registers are 32 bits wide at byte addresses that are multiples of 4. An
address that is not in the table reads as 0 and ignores writes. Bits not
named in the table read as 0 and ignore writes.

=======  ===========  ======  ============  ===============================================================
address  name         access  reset value   function
=======  ===========  ======  ============  ===============================================================
0x00     ID           RO      0x5B0F_0001   block identity
0x04     CTRL         RW      0x0000_0001   bit 0 ENABLE: new elements and requests accepted
0x08     RING_BASE    RW      0x0000_0000   DRAM address bits [39:8] of the ring
0x0C     RING_SIZE    RW      0x0000_000A   [4:0] log2 of the slots in each lane region, 2 to 16
0x10     WATERMARK    RW      0x0000_2010   [7:0] low watermark in free segments, [15:8] lane quota, 1 to 255
0x14     STATUS       RW1C    0x0000_0000   bit 0 PROTOCOL, bit 1 AXI_WRITE_ERROR, bit 2 AXI_READ_ERROR
0x18     FREE_SEGS    RO      0x0000_0080   [7:0] free on-chip segments, 0 to 128
0x1C     ROWS_SERVED  RO      0x0000_0000   rows delivered since rst_sb_n
=======  ===========  ======  ============  ===============================================================

Writes to RING_BASE, RING_SIZE and WATERMARK are ignored while CTRL.ENABLE is
1, so you change the configuration with ENABLE at 0, and only while no row is
stored. A RING_SIZE write whose 32-bit value is outside 2 to 16 is ignored. A
lane quota of 0 is not allowed, because every lane except the one that writes
the oldest unconsumed row would then be refused every segment, and a port that
reads a younger OPEN row ahead of the oldest one would wait for good. Writing
1 to a STATUS bit clears it. A STATUS bit that is set by an event in the same
cycle as a clearing write stays set. FREE_SEGS and ROWS_SERVED are sampled
when the access crosses into clk_sb, so read them while the ports are idle for
an exact value. Every register is reset by rst_sb_n alone.

Clearing CTRL.ENABLE stops only the acceptance of new work. Ingress ready and
req_ready fall, but the elements already in the FIFOs are still packed, every
accepted request is served to its end, and segments are still written to the
DRAM ring and read back. Setting ENABLE again raises both readies.

ROWS_SERVED adds one for every beat that transfers at a refill port
(rsp_valid not 0, rsp_ready 1) with rsp_last set and a ROW_END as its last
element. ROW_ABSENT answers and abandoned rows are not counted. The count
reaches the register a few clk_sb cycles after the transfer.

The low watermark is the free-segment count below which written segments lose
their on-chip copy. The lane quota caps each lane's segments that are not yet
written to the ring. Four segments stay reserved for the lane that writes the
oldest row not yet consumed.

Test ports
==========

=============  ===  =====  ====================================================
port           dir  width  function
=============  ===  =====  ====================================================
scan_en        in   1      scan shift enable, 0 in functional mode
test_mode      in   1      resets taken straight from the pins, 0 in functional mode
scan_in        in   16     scan chain inputs, ignored in functional mode
scan_out       out  16     scan chain outputs, 0 in functional mode
=============  ===  =====  ====================================================

Resets
======

Each reset pin resets its own domain. What you see while a pin is asserted
alone, and after its release, is given below. No port accepts a transfer
while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - reset alone
     - while asserted
     - after release
   * - rst_ed_n
     - Ingress ready is low on all lanes. Every element that transferred is
       still packed. The row that is open after the last of them is
       then closed with the truncated flag. If its open block has its
       MODE_HI, the levels are kept and an EOB is appended, and a block with
       only its MODE_LO is dropped. A row whose ROW_START still waits for its
       number is finished the same way once the number is FREE. So every
       accepted ROW_START opens its row exactly once.
     - Ready rises on the third clk_ed edge after the pin rises, or once the
       lane's FIFO has a free entry if it was full. The next element of each
       lane must be a ROW_START, since the lane is in the state "between". At
       refill the truncated row holds every block that transferred,
       the last of them possibly cut short but ending with its EOB.
   * - rst_sb_n
     - Every ready and valid output is low, AXI included, from the third
       clk_sb edge after the pin falls (the lanes and refill ports as their
       sections give), and ring_out keeps forwarding bytes. Every stored row
       is lost, the ingress FIFOs are flushed, outstanding refill requests
       are dropped without an answer, and every register returns to its
       reset value. A register access that arrives on the ring waits.
     - The row index is cleared by a sweep of 256 clk_sb cycles. Ingress and
       refill ready stay low until it ends. Every row is then FREE, so a
       request gets ROW_ABSENT. Row numbers restart at 0, and the ring at
       slot 0 of each lane region. A waiting register access is made once rst_sb_n is released,
       and is answered. The fabric's AXI port must be reset with rst_sb_n.
   * - rst_rec_n
     - Refill req_ready and rsp_valid are low on all four ports. Each
       accepted request is either dropped before an engine takes it, leaving
       its row as it was, or abandoned by its engine, which reads the row to
       its end without output (waiting while the row is OPEN) and then marks
       it CONSUMED. Which of the two applies is free.
     - Req_ready rises within 8 clk_rec cycles. A request for an abandoned
       row gets ROW_ABSENT, and a request for a row whose request was dropped
       gets the whole row.
   * - rst_ring_n
     - ring_out is idle (0x00) from the third clk_ring edge after the pin
       falls, and a frame in flight is lost. A register
       write whose frame had fully arrived may or may not have been made,
       and no response is sent for it.
     - A frame whose header arrives in the first clk_ring cycle after
       rst_ring_n rises is taken or forwarded as usual, and so is every
       later frame. Register contents are kept.

An access in the first cycle after a reset ends is allowed on every port. A
source that raises valid then must hold it until ready, as always.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one row,
segment, bank, ring slot or register. Where the order is free, every listed
outcome is correct and a testbench must accept each of them.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - Two ports ask for one row, or one port asks for it twice.
     - The request that is given an engine first gets the whole row and the
       other gets ROW_ABSENT. Engines are assigned as section Engines and
       dispatch gives, so the outcome is fixed by the acceptance edges and
       port numbers.
   * - A port asks for a row that is OPEN (a read at the write front).
     - The port gets the whole row. The engine delivers what the packer has
       written to the banks and waits for more, and the row ends once it is
       CLOSED. Only the timing differs from a CLOSED row.
   * - A request is made shortly after the row's ROW_START was accepted at
       ingress.
     - If the row is OPEN when an engine takes the request, the port gets the
       row. Otherwise it gets ROW_ABSENT. The row opens within a few clk_sb
       cycles of the ROW_START leaving the lane's FIFO, so the outcome is free
       near that point. Wait 64 clk_sb cycles after the ROW_START is accepted,
       with the lane's FIFO empty before it, to be sure of the row.
   * - A port asks for a row that is CONSUMED, FREE or never written.
     - ROW_ABSENT with the row number and last.
   * - A port asks for a row held by an engine for another request, or being
       abandoned after rst_rec_n.
     - ROW_ABSENT.
   * - A port asks for a number whose new ROW_START is waiting for the old
       row to become FREE.
     - The old row if it is CLOSED, otherwise ROW_ABSENT.
   * - Two lanes send a ROW_START with the same number.
     - The first to reach the row index opens the row. The other waits until
       that row is FREE, then opens its own. Which lane goes first when both
       arrive in one cycle is free.
   * - A row is chosen for eviction while an engine takes it.
     - The engine reads each segment from the banks or from the ring,
       whichever holds it. The records are the same either way, and only the
       latency and the AXI reads differ. Eviction never removes a segment of
       a row that an engine holds.
   * - An AXI write error arrives for a row that is being delivered.
     - Whether its ROW_END carries the bad flag is free. STATUS.AXI_WRITE_ERROR
       is set in any case.
   * - A ring slot is reclaimed before the write of its old segment has been
       issued, because that row was consumed from the banks.
     - The late write is still issued, in order, ahead of any newer write to
       the slot, and a slot is read only after its own write was answered.
       A reader of the slot's new row gets its own data.
   * - Engines, packers and the DRAM writer reach one bank in one cycle.
     - One access per bank per cycle, engines first, then packers, then the
       DRAM writer, round robin within each class. A requester refused for
       7 cycles is served ahead of the classes, in turn with any other
       requester that has waited as long. Only timing is visible.
   * - A ring write to RING_BASE, RING_SIZE or WATERMARK while ENABLE is 1.
     - Ignored, and the response echoes the written data. Read the register
       back to see its value.
   * - A STATUS write clears a bit that an event sets in the same cycle.
     - The bit stays set.
   * - CTRL.ENABLE is cleared while elements and requests arrive.
     - Elements accepted before ready falls are stored, and requests accepted
       before req_ready falls are served. Ready falls within a few cycles of
       the write, and which elements in that window are accepted is free.
