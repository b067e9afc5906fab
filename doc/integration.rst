=================
Integration notes
=================

``sbuf`` is delivered as one hardened block for each of the decoder's two
pipes. Both copies are the same layout, with 1,226 pins on its four edges
and power taken from bumps above it on M9. These notes give what you need to place and connect it in the
chip. The function at the ports is given in *Ports and registers*.

Clocks
======

=========  =========  ==============================================================
clock      period     what the chip must provide
=========  =========  ==============================================================
clk_sb     0.9375 ns  the chip PLL's clock, shared with the fabric's AXI port
clk_rec    1.875 ns   the clock of the reconstruction engines, made by dividing clk_sb
                      by 2 at the chip top, with its rising edges aligned to clk_sb
clk_ed     1.25 ns    the entropy cluster's clock, any phase
clk_ring   10 ns      the always-on reference that runs the register ring
=========  =========  ==============================================================

The refill ports run on clk_rec itself, the same divided clock that the
reconstruction engines use, so every path between the block and those
engines, and between clk_sb and clk_rec inside the block, is timed as a
synchronous path. The block's insertion delays of clk_sb and clk_rec are
built to match within 40 ps at SS, each at most 350 ps, and the neighbours
are built to the same figures. The measured insertion delay of each clock is
in ``runs/``. clk_ed and clk_ring are asynchronous to the rest and may have
any phase.

In scan shift all four clock pins are driven at 10 ns from one tester source.

Resets
======

The four reset pins, rst_sb_n, rst_rec_n, rst_ed_n and rst_ring_n, are active
low. You may assert each at any time, without a clock, and release it at any
time, because each is synchronized inside the block in its own domain. Hold
each asserted for at least three cycles of its clock after the clock runs.
In test_mode the synchronizers are bypassed and the pins drive the resets
directly.

Each pin can be asserted alone, and *Ports and registers*, section Resets,
gives what the block does then. The chip must also follow these rules.

* The fabric's AXI port must be reset together with rst_sb_n, because the
  block forgets every burst in flight.
* The entropy cluster must restart its row numbers at 0 after rst_sb_n,
  because every stored row is lost and the block frees rows in number order
  from 0.
* The entropy cluster must number its rows one after another, modulo 256,
  with no number skipped, and the reconstruction engines must read every row
  to its end. The block frees a row only after every row with a lower number
  has been read, so a skipped or unread number stops the freeing of every
  later row, and the lanes stall once the numbers come round.
* The registers return to their reset values with rst_sb_n, which enable the
  block with a 1 MiB ring at DRAM address 0. If the chip's memory map does not
  reserve that range, keep the entropy cluster from sending until software
  has written CTRL.ENABLE = 0, RING_BASE and RING_SIZE, and then
  CTRL.ENABLE = 1.
* After rst_rec_n, the rows that the reconstruction engines had asked for
  may be consumed, and a new request for one of them can get ROW_ABSENT.

Port timing
===========

Each interface is timed with the share of its clock period below taken
outside the block, counted from the mean clock arrival at the block's port
registers. Every output comes from a flip-flop, and every input is
registered at the edge except refillN_rsp_ready. That input drives the load
enable of the port's response registers directly, so its path inside the
block is longer than that of the other refill inputs, and it is held to the
same outside delay. This departure from a registered edge is open.

===============  ========  =====  ==========================================
interface        clock     edge   outside delay
===============  ========  =====  ==========================================
ingress lanes    clk_ed    west   500 ps of 1,250 ps
AXI4 master      clk_sb    north  470 ps of 937.5 ps
refill ports     clk_rec   east   840 ps of 1,875 ps
register ring    clk_ring  south  5 ns of 10 ns
every port       all       all    4 ns of 10 ns in scan shift
===============  ========  =====  ==========================================

The port timing assumes a BUFx4_ASAP7_75t_R driving each input and a 10 fF
load on each output.

AXI tie-offs
============

The AXI4 master has no ports for the fields that never change. Tie them at
the interconnect as follows.

=======================  ==============  =====================================
field                    value           meaning
=======================  ==============  =====================================
AWID, ARID               0               any ID width, BID and RID are ignored
AWSIZE, ARSIZE           3'b101          32 bytes per beat
AWBURST, ARBURST         2'b01           INCR
WSTRB                    all ones        32 byte lanes
AWLOCK, ARLOCK           0               normal access
AWCACHE, ARCACHE         4'b0011         normal, non-cacheable, bufferable
AWPROT, ARPROT           3'b010          unprivileged, non-secure, data
AWQOS, ARQOS             4'b0000         no priority
AWREGION, ARREGION       4'b0000         one region
=======================  ==============  =====================================

Every burst is 8 beats (AxLEN = 7) and 256 bytes, aligned to 256 bytes, so
none crosses a 4 KB boundary. Because every burst uses ID 0, the interconnect
must return responses in issue order. You may change the protection value if
the chip's memory protection needs it, because the block does not depend on
it.

Register ring
=============

The block is node 3 on the register ring. The node number is the parameter
``NODE_ID`` of ``sbuf_ring_node``, fixed when the block is hardened, so both
copies answer to node 3 unless one is hardened again with another value. Put
the two pipes' blocks on different rings, or harden the second with another
node number. A frame that passes through the block is delayed by two
clk_ring cycles, one in the input register and one in the output register.

Pins
====

========================================  =====  =====  ==========================
interface                                 edge   layer  pins
========================================  =====  =====  ==========================
AXI4 master                               north  M5     624
ingress lanes                             west   M4     168
refill ports                              east   M4     376
clocks, resets, ring, scan_en, test_mode  south  M5     58, in a 10 um gap at the
and scan chains                                         centre of the edge
========================================  =====  =====  ==========================

Signals use M1 to M7 only. M8 and M9 carry power. The LEF gives the exact
pin positions.

Power and static IR drop
========================

The block's grid ends in an M8 and M9 mesh, and its static IR drop was
judged with supply fed at an assumed flip-chip bump array. Each supply has a
bump every 50 um in x and y, with the VDD bumps at (25 + 50i, 25 + 50j) um
and the VSS bumps at (50 + 50i, 50 + 50j) um from the block's lower left
corner, so the two arrays are offset by half a pitch. Each bump feeds every
M9 strap of its net that lies under its 16 um pad. The SRAM macros are
assumed to draw 4 mW each (256 x 128) and 2 mW (256 x 64) at full load,
which are estimates. The block's limit is 3% of the supply on each rail,
measured from the bumps.

Drops add through the levels of a hierarchy, so the chip must hold its own
drop from package to bumps within its share, apart from the block's 3%. If
the chip feeds the block through its own grid rather than from bumps directly
above it, the block's figure no longer holds and the chip's drop to the
block's M9 straps must be added to it.

Scan
====

The block has 16 scan chains on scan_in[15:0] and scan_out[15:0], shifted
with scan_en = 1 and test_mode = 1. Chains cross clock domains only through
lockup latches, and all four clocks shift from one tester source. The chain
lengths and order come from the layout and are written by the flow. In the
RTL scan_out is tied low. In the layout each scan_out is driven by an AND2 of
its chain's last flip-flop and scan_en, so it is 0 in the functional mode as
in the RTL. The netlist is the reference for test.

Hand-off views
==============

The views are built by ``make`` from the routed database.

==============  ===============================================================
view            content
==============  ===============================================================
GDS             the layout, with each SRAM macro as an empty cell, since the kit has no layout for it
LEF             size, pins and obstructions on M1 to M7, supply pins on M9
Liberty         one file per mode (func and shift) and corner (SS, TT, FF)
netlist         the final Verilog netlist, with scan
SPEF            parasitics at each corner
SDC             the sign-off constraints for func and for shift
==============  ===============================================================

The Liberty views are timing models of the block taken from the routed
database. Use the func views for the chip's functional timing and the shift
views for scan. The arcs of the ports are counted from the block's clock
pins, so they contain the block's insertion delay, and the chip must not add
it again. The SRAM macros have only a typical timing view, derated by 10% at
the other corners, so every figure in these views that rests on a macro path
is an estimate. The SDC files state a written reason above every timing
exception.
