======================================================
Run 02: placement after the store-side rework
======================================================

This run took commit 4abcfec (store side halved, requests between some units
registered, the unpack loop restructured) through synthesis, floorplan, power
grid, timing-driven placement and scan stitching, with ``NUM_ENGINES`` = 4 and
6 threads, in 33.6 minutes. It measured the placed timing that the next RTL
change answers.

Results
=======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 77 s
     - 92,013 cells, 12,868 um2 of cells and 14,747 um2 of macros
   * - floorplan
     - 6 s
     - core 279.828 x 200.070 um, 49.8% utilization now, 53.9% planned after scan, tree and repair
   * - power grid
     - 118 s
     - grid built
   * - placement, timing-driven
     - 1,691 s
     - worst setup -441.65 ps, worst hold -18.41 ps, 28,042 um2 at 50% utilization
   * - scan
     - 124 s
     - 19,112 flops swapped, 16 chains of 1,194 to 1,195; 10 flops without a scan twin stay (the reset synchronizers have 10 asynchronous-clear flops)

Placed timing at SS after scan, ideal clocks, before setup repair:

.. list-table::
   :header-rows: 1

   * - clock
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - clk_sb
     - -468.9
     - -425,593.9
     - 2,472
   * - clk_ed
     - -34.4
     - -485.0
     - 16
   * - clk_rec
     - 0.0
     - 0.0
     - 0
   * - clk_ring
     - 0.0
     - 0.0
     - 0

Diagnosis
=========

Every one of the worst clk_sb paths starts at an unpack engine's state flop and
runs through the engine's request logic into the segment allocator and the row
index, about 35 levels in all::

   Startpoint: g_engine[2].u_engine.closed$_SDFFE_PP1P_
   Endpoint: u_alloc.free_count_q[7]$_SDFF_PP1_
      ...  525.3 v _120817_/Y (OA31x2_ASAP7_75t_L)      engine side ends
      ... 1352.2 v _105704_/Y (OAI21x1_ASAP7_75t_L)
                  -468.9   slack (VIOLATED)

The engine's segment-free, take and done requests are decoded from its state
in the same cycle as the receiver arbitrates and updates its free count and
held flags. The unpack loop itself arrives at 882.4 ps against 870.2 ps
required (-12.1 ps), down from -23.1 ps in run 01.

The clk_ed misses are the scan enable's buffer tree into the ingress FIFO's
clock gates, timed in the flow's constraints against clk_sb because the flow
leaves scan_en free. In ``func`` sign-off scan_en is held at 0 and the path
does not exist, and in ``shift`` it has the 10 ns period.

Fix that followed
=================

Every request from an engine to the store side now leaves the engine from a
flip-flop, so no path crosses from an engine's state into another unit's
arbiter in one cycle.
