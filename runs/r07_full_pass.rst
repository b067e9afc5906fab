==========================================================
Run 07: retimed RTL, wider channels and the reworked tree
==========================================================

This run took the RTL of 416206c through timing-driven placement with setup
repair, the channel widths of run 06, the reworked clock-tree stage and the
global-route stage. It ran with the flow of da3714a up to scan and of 5f35d34
for the clock tree. The global-route stage was rerun three times as its
repair order changed (d0c364b, be1acfe, 6b20bad), and detailed routing did
not finish.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - time
     - result
   * - synthesis
     - 8
     - 118 s
     - 92,272 cells without macros
   * - floorplan
     - 8
     - 8 s
     - core 280.584 x 200.610 um, inner channels 18.576 um, end channels 14.54 um
   * - power grid
     - 8
     - 141 s
     - grid built
   * - placement, timing-driven, setup repair
     - 8
     - 1,968 s
     - 27,895 um2, 50%, worst setup +8.6 ps before scan
   * - scan
     - 8
     - 157 s
     - 19,294 flops in 16 chains of 1,205 to 1,206, 3 lockup latches
   * - clock tree
     - 10
     - about 35 minutes
     - 31,497 um2, 56%; see below
   * - global route, three attempts
     - 12 to 14
     - 9 minutes for the routes each time, 29 minutes for the stage
     - overflow 0 after 10 iterations, 24.1% of the resources used
   * - detailed route
     - 14
     - not finished
     - pin access passed

Placement
=========

Setup repair at placement took the worst clk_sb slack from -48.3 ps (run 05,
no repair) to +8.6 ps before scan stitching. The scan swap costs about 27 ps
on the unpack loop, which is now the worst path, inside one engine::

   Startpoint: g_engine[3].u_engine.pos_n[7]$_SDFF_PP1_
   Endpoint: g_engine[3].u_engine.pos[5]$_SDFF_PP0_
   scan: placed SS clk_sb   WNS    -18.5 ps  TNS     -133.0 ps  13 endpoints failing
   scan: placed SS clk_rec  WNS      0.0 ps  TNS        0.0 ps  0 endpoints failing

At 2.0% of the clk_sb period, placed timing is within the 5% goal. The
floorplan and scan check passes every item on ``5_scan.odb`` (utilization
52.5%, aspect 1.399, inner channels 18.58 um, end channels 14.54 um).

Clock tree
==========

The stage log gave, at SS with derate and placement parasitics:

.. list-table::
   :header-rows: 1

   * - clock
     - leaf nets before padding (ps)
     - after padding (ps)
   * - clk_sb
     - 241.6 to 412.5
     - 371.8 to 412.5
   * - clk_ed
     - 254.1 to 311.2
     - 277.8 to 311.2
   * - clk_rec
     - 218.8 to 268.7
     - 240.9 to 268.7, then six buffers at the root to match clk_sb
   * - clk_ring
     - 170.8 to 216.5
     - 192.2 to 216.5

Every SRAM clock pin now leads its input registers, by 21 to 50 ps at SS
(bank 6: 335.3 against 385.0 ps). ``scripts/clock_tree.tcl`` and
``scripts/cell_mix.tcl`` on ``6_cts.odb``, with a SPEF of placement
parasitics, gave clk_sb insertion 380.0 ps at most (limit 350), clk_sb skew
73.1 ps, clk_rec insertion 397.7 ps, clk_sb against clk_rec 41.4 ps (limit
40), hold cells 4.75% of cell area and SLVT 3.64% of cells. The latest clk_sb
leaves hang on branches where the builder's H-tree zig-zags across the die,
about 170 ps later than the earliest before padding, so the padding lifts the
whole tree. After the tree's repair the worst hold at SS and FF was +3.05 ps
and the design 31,497 um2 (56%).

The worst setup paths after the tree, with the flow's constraints, were a
scan path from a clk_rec lockup latch into a clk_ed flip-flop (-261.3 ps,
312 ps between the clk_rec fall and the clk_ed rise, with 185.8 ps of wire)
and clock-gate enables of the allocator's link table (-87.3 ps), whose ICGs
are clocked about 240 ps ahead of the registers. Sign-off's ``func`` mode
times the first too, because Liberty gives the SI checks no condition on SE.
A false path into every SI pin was tried (81aabe3) and withdrawn, because the
early sign-off run then found the three lockup-latch crossings without a
bound::

   FAIL  constrained  18 of 19 items passed, 236 s
     fail crossings/func: clk_sb to clk_rec: no bound on the paths to u_port3.rec_toggle$_SDFF_PP0_/SI;
     clk_rec to clk_ed: no bound on the paths to u_fifo0.edge_data[0]$_DFF_P_/SI; clk_ed to clk_ring: ...

Global route
============

With the wider channels the global route had no overflow::

   Total          7834831       1888859           24.11%             0 /  0 /  0

The stage then failed twice in its repairs:

- Hold repair on global-route parasitics found 2,487 endpoints below
  -51.5 ps and had not finished after 30 minutes. Each hold buffer made the
  resizer reroute the whole grid to update its parasitics (the stack showed
  ``RepairHold::makeHoldDelay``, ``EstimateParasitics::updateParasitics``,
  ``GlobalRouter::updateDirtyRoutes``). The stage was stopped.
- Hold repair on placement parasitics with a 50 ps margin for the routes
  found 33,724 endpoints, inserted 20,589 buffers (4.8% more area) and
  stopped at its cap, and the legalisation that followed crashed the
  incremental router (signal 11 in ``GlobalRouter::addDirtyNet``).

The stage now repairs only slew, capacitance and setup, and leaves hold to the
tree's repair and the routed design. On the third attempt (6b20bad, 29
minutes) repair_design fixed 242 slew violations with 510 buffers, and setup
repair on the global routes left 144 failing endpoints, TNS -1,612.6 ps and a
worst path of -169.2 ps, the lockup-latch scan path above. Hold on the global
routes was -51.5 ps at worst.

Detailed routing stopped at once on its first start::

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The stage now takes its layers from ``set_routing_layers`` (d46bdc8), and a
trial on ``7_1_grt.odb`` with 14 threads passed pin access. It did not finish
in this session. The clock-tree stage has changed since (b0defe9, buffer and
net names), so the next pass starts again from the tree.

What is open
============

- Detailed routing, the ECO stage, fill, the GDS and the whole sign-off run.
- The clk_sb insertion delay (380 ps against 350) and the clk_sb to clk_rec
  match (41.4 ps against 40) on placement parasitics.
- Hold repair for the routed design at a cost in buffers that keeps hold
  cells under 10% of the cell area.
