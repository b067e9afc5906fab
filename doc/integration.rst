=================
Integration notes
=================

``sbuf`` is delivered as one hardened block for each of the decoder's two
pipes. Both copies are the same layout, a flat block in ASAP7 with 1,226
signal pins on its four edges and its supply taken from bumps above it on
M9. The function at the ports is given in *Ports and registers*, and these
notes give what you need beyond the views to place, clock, reset, test and
power the block in the chip.

The block is not signed off yet. Every figure below that depends on the
layout names the run that measured it. Run 28 laid out the present RTL; its
last layout misses setup by 13.7 ps at SS on 23 internal paths of the
segment allocator, and one gate-level bench run fails on its netlist, so
take its figures as estimates until a layout is signed off. Runs 22 and 23 laid out the RTL as it stood at
52c8245, whose reset synchronizers, ingress FIFOs, ring node, row index and
fill-buffer arbitration have changed since.

Clocks
======

=========  =========  ==============================================================
clock      period     what the chip must provide
=========  =========  ==============================================================
clk_sb     0.9375 ns  the chip PLL's clock, shared with the fabric's AXI port
clk_rec    1.875 ns   the reconstruction engines' clock, made by dividing clk_sb by 2
                      at the chip top, with its rising edges aligned to clk_sb at
                      the block's pins
clk_ed     1.25 ns    the entropy cluster's clock, any phase
clk_ring   10 ns      the always-on reference that runs the register ring
=========  =========  ==============================================================

The refill ports run on clk_rec itself, the same divided clock that the
reconstruction engines use, so every path between the block and those
engines, and between clk_sb and clk_rec inside the block, is timed as a
synchronous path. clk_ed and clk_ring are asynchronous to the rest and may
have any phase.

The port budgets are counted from the mean arrival of each clock at the
block's registers. Balance the chip's registers that exchange data with the
block against that mean, by treating each clock pin of the block as a sink
that is late by the block's mean insertion delay. The table gives it at each
corner, with the latest register at SS.

=========  ===============  ===============  ===============  ===================
clock      mean at SS (ps)  mean at TT (ps)  mean at FF (ps)  latest at SS (ps)
=========  ===============  ===============  ===============  ===================
clk_sb     320.7            264.9            237.3            369.2
clk_rec    284.6            228.0            198.1            300.9
clk_ed     271.9            221.3            195.6            301.1
clk_ring   186.7            151.0            132.8            199.8
=========  ===============  ===============  ===============  ===================

These figures come from ``scripts/clock_tree.tcl`` on the routed database of
run 28 after its third ECO round, with the sign-off run's extracted wires
(``runs/r28_clock_insertion.txt``). The SRAM clock pins are left out of the
means, and at SS they arrive between 257.1 and 327.7 ps.

The specification asks for at most 350 ps at SS on clk_sb, clk_rec and
clk_ed, and for the mean insertion delays of clk_sb and clk_rec to lie within
40 ps of each other. The reconstruction engines' blocks are built to the same
figures, so when you deliver clk_sb and clk_rec with aligned edges to this
block and to its neighbours, every block sees the two clocks in the same
relation. In run 28 the clk_sb and clk_rec means lie 36.1 ps apart at SS
(36.9 ps at TT), within the 40 ps. The latest clk_sb register, at 369.2 ps,
misses the 350 ps limit, and this is an open item of the block; the latest
clk_rec and clk_ed registers, at 300.9 and 301.1 ps, meet it.

In scan shift all four clock pins are driven at 10 ns from one tester
source. The shift constraints give them one waveform, so deliver them with
their edges aligned at the block's pins.

Port timing
===========

Each interface is timed with the share of its clock period below taken
outside the block. The SDC counts it from the clock pin of the register
nearest the mean arrival of the port's clock (``-reference_pin``). Every
input is assumed to be driven by a BUFx4_ASAP7_75t_R and every output to
drive 10 fF. The minimum outside delay is 0 on every port. An input must
therefore not change before the block's mean clock arrival, and an output
changes only after it, so a chip register that launches an input early, or
captures an output late, against that arrival uses up hold margin.

===============  ========  =====  =====================  ====================================
interface        clock     edge   outside delay          least slack inside, run 28
===============  ========  =====  =====================  ====================================
ingress lanes    clk_ed    west   500 ps of 1,250 ps     setup 352.0 ps, hold 13.3 ps
AXI4 master      clk_sb    north  470 ps of 937.5 ps     setup 23.6 ps, hold 13.7 ps
refill ports     clk_rec   east   840 ps of 1,875 ps     setup 786.2 ps, hold 7.5 ps
register ring    clk_ring  south  5 ns of 10 ns          setup 4,503.4 ps, hold 8.1 ps
===============  ========  =====  =====================  ====================================

The slack is the sign-off command's, setup at SS and hold at FF in ``func``,
read from its timing tables by ``scripts/port_slack.py``. Every port meets
its budget; the least setup slack is axi_wready into the DRAM writer's read
credit register (``u_spill.read_credit``).

Every output comes from a flip-flop, apart from axi_awlen, axi_arlen and
the eight low address bits of each AXI channel, which are constant, and
scan_out. Most inputs go straight into an edge register. Six kinds do not,
and each takes the same outside delay as the rest of its interface:

* refillN_rsp_ready drives the load enable of the port's response registers.
* axi_awready, axi_wready and axi_arready load their channel's output
  registers, and axi_wready also reaches the DRAM writer's read credit. It
  has the least setup slack of any port (23.6 ps above).
* axi_bvalid and axi_rvalid capture into the response buffers, axi_rvalid
  through a clock gate.

In scan shift every data port, scan_in and scan_out included, takes 4 ns of
10 ns outside, counted from the mean arrival of its own clock (clk_sb for
the scan ports). scan_en, test_mode and the reset pins are held constant in
that mode and have no budget.

Timing exceptions
=================

The delivered constraints are ``sbuf_func.sdc`` and ``sbuf_shift.sdc``.
Each exception has its reason written above it in the file, and the table
repeats them. In ``func`` every bound below is 937.5 ps, one clk_sb period,
and the bounds between clocks leave out the clock latency
(``-ignore_clock_latency``). ``shift`` has no path exception.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - exception in ``func``
     - reason
   * - ``set_max_delay`` and ``set_false_path -hold`` from rst_sb_n,
       rst_rec_n, rst_ed_n and rst_ring_n
     - The pins are asynchronous. While test_mode is low, rst_ed_n reaches
       the clear pins of its synchronizer and, through the clear-to-output
       arcs, the D pins of every register that rst_ed drives. rst_sb_n,
       rst_rec_n and rst_ring_n reach only the first stages of the
       synchronizers that sample them for rst_sb, rst_fifo_ed, rst_port_sb
       and rst_ring. In test_mode each pin drives its reset net directly, and
       so the D pins of every register behind it.
   * - ``set_max_delay`` and ``set_false_path -hold`` from clk_ed to clk_sb
     - The Gray write pointer and the FIFO words cross here. A bound below
       the faster period keeps the pointer bits within one sampling edge of
       each other, and a word is read only after its pointer has passed the
       two-flop synchronizer.
   * - ``set_max_delay`` and ``set_false_path -hold`` from clk_sb to clk_ed
     - The Gray read pointer and core_ready cross here, and both end in
       two-flop synchronizers.
   * - ``set_max_delay`` and ``set_false_path -hold`` from clk_ring to
       clk_sb
     - The ring node's request and its held address and data cross here.
       The request ends in a two-flop synchronizer, and the address and data
       stay stable until the acknowledge returns.
   * - ``set_max_delay`` and ``set_false_path -hold`` from clk_sb to
       clk_ring
     - The acknowledge and its held read data cross here. The acknowledge
       ends in a two-flop synchronizer, and the read data stays stable until
       the request falls.
   * - ``set_max_delay`` and ``set_false_path -hold`` from clk_rec to clk_ed
       and from clk_ed to clk_ring
     - Only the scan chains cross here, through lockup latches. With scan_en
       held low each flip-flop takes D, so the paths into SI carry no data in
       this mode, and ``shift`` times them for setup and hold with the four
       clocks from one source. They are bounded like the functional
       crossings.

clk_sb and clk_rec have no exception between them. The setup uncertainty
across that crossing is 50 ps in both directions, the larger of the two
clocks' figures, because either tree may drift.

The modes also hold some pins by case analysis:

==========  ===============================  ==============================================================
mode        pins and values                  reason
==========  ===============================  ==============================================================
func        scan_en 0, test_mode 0           holds scan and test logic in its functional state
func        scan_in 0                        the chip drives scan_in only while it tests the block, and each
                                             scan_out is gated by scan_en, so neither needs a budget
shift       scan_en 1, test_mode 1           holds the block in shift
shift       the four reset pins at 1         keeps every reset inactive, because the reset synchronizers are
                                             bypassed in test mode
==========  ===============================  ==============================================================

The flow's own constraints (``constraints/sbuf_flow.sdc``) leave scan_en and
test_mode free so that repair sees both modes. They serve placement and
repair only and are not delivered.

Resets
======

The four reset pins are active low. Assert any of them at any time, without
regard to a clock. Each reaches the logic inside the block through two-flop
synchronizers, which release it on a clock edge, and for every pin but
rst_ed_n assert it on a clock edge as well. The flip-flops behind them have
synchronous resets, so the clocks named below must run while the pin is low.

===========  =====================================  ================  ============================
pin          synchronized in                        clocks that must  shortest assertion in the
                                                    run               testbench
===========  =====================================  ================  ============================
rst_sb_n     clk_sb, and in clk_ed for the FIFOs    clk_sb, clk_rec,  24 clk_sb cycles
                                                    clk_ed
rst_rec_n    sampled in clk_sb, then through one    clk_sb, clk_rec   10 clk_rec cycles
             clk_rec flip-flop to the ports
rst_ed_n     clk_ed                                 clk_ed, clk_sb    8 clk_ed cycles
rst_ring_n   clk_ring                               clk_ring          5 clk_ring cycles
===========  =====================================  ================  ============================

Hold each pin low for at least the testbench's length above. At power-up,
hold all four low until the clocks run, and release them in any order. After
rst_sb_n rises, the row index is cleared by a sweep of 256 clk_sb cycles,
and the ingress lanes and refill ports accept nothing until it ends. In
test_mode the synchronizers are bypassed and the pins drive the resets
directly.

Each pin can also be asserted alone. The ports then show the following, and
*Ports and registers*, section Resets, gives the full behaviour.

============  ============================================================  ===================================================
reset alone   at the ports while it is low                                  after release
============  ============================================================  ===================================================
rst_sb_n      every ready and valid output is low, AXI included, and        ready rises after the 256-cycle sweep, every row
              ring_out keeps forwarding                                     is FREE and the registers hold their reset values
rst_rec_n     refill req_ready and rsp_valid are low on all four ports      req_ready rises within 8 clk_rec cycles
rst_ed_n      ingress ready is low on all four lanes, and each open row is  ready rises on the third clk_ed edge after the pin
              closed as truncated after its accepted elements               rises, or once the lane's FIFO has a free entry if
                                                                            it was full, and each lane's next element must be
                                                                            a ROW_START
rst_ring_n    ring_out is idle (0x00) and a frame in flight is lost         a frame may start in the first clk_ring cycle
============  ============================================================  ===================================================

The chip must also follow these rules.

* The fabric's AXI port must be reset together with rst_sb_n, because the
  block forgets every burst in flight.
* The entropy cluster must restart its row numbers at 0 after rst_sb_n,
  because every stored row is lost and the block frees rows in number order
  from 0.
* After rst_ed_n alone, the entropy cluster must go on with the number that
  follows the last ROW_START that transferred. Every such row is opened and
  closed by the block.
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

Each interface has its pins on one edge and one layer, in one group whose
pins stand two tracks (0.096 um) apart or a little more. The die of run 28
is 287.388 x 206.550 um, and the groups stand as follows, measured from its
lower left corner (``scripts/pin_groups.py`` on the LEF abstract of run 28's
last layout).

==========================================  =====  =====  =====  ==================================
interface                                   edge   layer  pins   place in run 28
==========================================  =====  =====  =====  ==================================
AXI4 master                                 north  M5     624    x = 112.62 to 172.43 um
ingress lanes                               west   M4     168    y = 92.46 to 108.49 um
refill ports                                east   M4     376    y = 81.13 to 117.13 um
clocks, resets, ring, scan_en, test_mode    south  M5     58     x = 139.79 to 145.64 um, in the
and scan chains                                                  10 um gap between the macros
==========================================  =====  =====  =====  ==================================

The pin placer sets the order within a group and may move a group along its
edge from one layout to the next, so take the positions from the LEF of the
layout that you integrate. Signals use M1 to M7 only, and M8 and M9 carry
power.

Power and static IR drop
========================

The supply pins VDD and VSS are the M8 and M9 straps of the block's mesh, which
run its whole width and height.
Each net has a strap of 1.6 um every 10 um on both layers, VDD and VSS
alternating 5 um apart, and M5 straps of 0.216 um every 5.4 um join them to
the M1 and M2 rails and to the macros' M4 supply pins (``flow/pdn.tcl``,
every run since run 14).

The static IR drop is judged with supply fed at an assumed flip-chip bump
array. Each supply has a bump every 50 um in x and y, with the VDD bumps at
(25 + 50i, 25 + 50j) um and the VSS bumps at (50 + 50i, 50 + 50j) um from
the block's lower left corner, so the two arrays are offset by half a pitch.
Each bump's 16 um pad joins every M9 strap of its net that it covers, along
the 16 um of strap under it, and the analysis feeds each such strap at points
2 um apart along that length (``scripts/power_sources.tcl``: 432 VDD and 330
VSS points). Up to run 22 each strap was fed at one point at the pad's
centre, which leaves up to 8 um of the thin top layer between the bump and
the strap on either side. The
SRAM macros are assumed to draw 4 mW each (256 x 128) and 2 mW (256 x 64) at
full load, which are estimates. The block's limit is 3% of the supply on each
rail, measured from the bumps, at TT with the power of the workload run.

==============================================  ========  ========  ============================
grid and analysis                               VDD       VSS       run
==============================================  ========  ========  ============================
10.8 um mesh, M5 straps of 0.12 um, sign-off    3.44%     5.48%     run 10
10 um mesh, M5 straps of 0.216 um, OpenROAD's   0.82%     0.70%     run 12's placement
grid analyzer
10 um mesh, M5 straps of 0.216 um, sign-off     2.50%     3.15%     run 20
10 um mesh, M5 straps of 0.216 um, sign-off     passes    3.147%    run 22
pads fed along the straps, sign-off             1.549%    1.761%    run 22's route,
                                                                    ``--only ir``; run 23
pads fed along the straps, sign-off             2.44%     1.77%     run 28, third round
==============================================  ========  ========  ============================

With one feed point a strap the sign-off command measured 17.5 mV worst drop
on VDD and 22.0 mV on VSS (run 20), the VSS worst at bank 0's macro, so VSS
missed the 3% by 0.15%. With the pads fed along the straps, on run 22's
routed database and again on run 23's, it measured 10.8 mV on VDD (at a clk_sb leaf buffer near
bank 1) and 12.3 mV on VSS (at bank 0's macro), both within the limit. On
run 28's layout of the present RTL it measured 17.0 mV on VDD (at a clk_sb
tree buffer at x = 66.5, y = 77.0 um, in a channel of the macro row) and
12.4 mV on VSS (at x = 11.6, y = 78.3 um), both within the limit. The
figure holds only for pads that contact the straps along their width, as
assumed here. The block drew 123.6 mW at TT on the workload run (run 28;
run 22: 122.37 mW).

Drops add through the levels of a hierarchy, so the chip must hold its own
drop from package to bumps within its share, apart from the block's 3%. If
the chip feeds the block through its own grid rather than from bumps directly
above it, the block's figure no longer holds and the chip's drop to the
block's M9 straps must be added to it.

Scan
====

The block has full scan in 16 chains, from scan_in[N] to scan_out[N],
balanced to within one flip-flop. The layout orders each chain by clock
domain, and where a chain passes from one domain to the next it goes through
a lockup latch (DLLx1), clocked by the flip-flop before it and open while
that clock is low.

=========  =========  =================================================================  ==========
chains     flops      domains in chain order                                             inverting
=========  =========  =================================================================  ==========
0 to 8     1,223      clk_sb                                                             yes
9 to 12    1,222      clk_sb                                                             no
13         1,222      91 clk_sb, lockup latch, 401 clk_rec, lockup latch, 730 clk_ed     no
14         1,222      clk_ed                                                             no
15         1,222      1,110 clk_ed, lockup latch, 112 clk_ring                           no
=========  =========  =================================================================  ==========

The chains hold 19,561 flip-flops and 3 lockup latches (run 28, from its
chain list after the clock tree's restitching; run 22: 19,294). The ten
flip-flops of the five reset synchronizers have an asynchronous clear, which
no scan flip-flop of the kit has, so they stay off the chains. Each
flip-flop passes its QN output on, so a chain of odd length delivers its
data inverted at scan_out. A load takes 1,223 shift cycles. The netlist is
the reference for the order of every chain.

Shift at 100 MHz, with scan_en = 1 and test_mode = 1 and all four clocks
from one tester source. scan_en selects SI on every scan flip-flop, holds
every clock gate open and lets scan_out follow its chain, since each
scan_out is the AND of its chain's last flip-flop and scan_en. test_mode
bypasses the reset synchronizers, so the tester drives the resets from the
pins. Hold the resets high while you shift. Change scan_en and test_mode only
while the clocks are stopped, because no constraint times them against a
clock edge. In functional mode hold scan_en, test_mode and scan_in at 0,
and scan_out then stays at 0.

Hand-off views
==============

``make views`` writes the views into ``build/views/`` from the final database
and the sign-off parasitics, so run it after ``make signoff`` (which runs it
too). It reads every view back (the LEF and netlist in OpenROAD, the Liberty
models in OpenSTA and Yosys, the GDS in KLayout), compares the pins of the
LEF, the netlist and each model, and ends with ``views: PASS`` or
``views: FAIL``. ``make views-bad`` shows the check failing on a LEF with one
pin removed and on a model cut short.

The LEF has the signal pins on M4 and M5 at the edges, VDD and VSS on M8 and
M9, and obstructions on M1 to M7 that leave only the pins open. Each model
carries the block's clock insertion delay in its arcs and no input driver, so
the chip adds neither. The three SPEF files are alike, because the kit has one
extraction model for every corner. The SDC files source the sign-off
command's SDC procedures (``/opt/signoff/sdc.tcl``), so a reader needs that
installation or its own definitions of them.

==================================  ==============================================================
file                                use
==================================  ==============================================================
sbuf.lef                            abstract for placement and routing in the chip
sbuf.gds                            layout, with each SRAM macro as an empty cell, since the kit has
                                    no layout for it
sbuf.v                              netlist with scan, the reference for test
sbuf_func_SS.lib, _TT, _FF          timing models for functional timing, one per corner
sbuf_shift_SS.lib, _TT, _FF         timing models for scan shift, one per corner
sbuf_SS.spef, _TT, _FF              parasitics of the routed block at each corner
sbuf_func.sdc, sbuf_shift.sdc       the sign-off constraints of each mode (section Timing
                                    exceptions)
==================================  ==============================================================

The SRAM macros have only a typical timing view, which the constraints derate
by 10%, so every figure in these views that rests on a macro path is an
estimate.
