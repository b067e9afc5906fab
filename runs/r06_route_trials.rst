=====================================================
Run 06: global-route and clock-tree trials on run 03
=====================================================

This run rebuilt the placement of run 03 (commit 953d419, placement without
timing, 8 threads) and used its scan-stitched database for trials of the
global route and the clock tree. Its setup slack (-719.9 ps at SS) makes it
unfit for anything but congestion and tree studies.

Global route
============

Run 03 had reserved a quarter of every layer from M2 to M7 for the router
and overflowed by about 13,800 after three iterations, mostly on M6 and M4.
The heat map of the trials shows why. Usage is low over most of the die, but
the macro row is saturated: the macros block M1 to M4, so over them only M5,
M6 and M7 remain, and the bank buses that cannot leave a 10 um channel
northwards spill sideways over the neighbouring macros on M6.

.. image:: r06_congestion.png

Two trials ran 15 congestion iterations each on the same database:

.. list-table::
   :header-rows: 1

   * - reserve per layer
     - result
   * - 0.25 on M2 to M7
     - stopped by hand after 14 iterations, without a final report
   * - 0.3 on M2 and M3, 0.2 on M4, 0.1 on M5 to M7
     - overflow 1 after 15 iterations (21.5 minutes), 27.5% of the resources used

The second trial's final report::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1014863        355661           35.05%             0 /  0 /  0
   M3             1378732        578053           41.93%             0 /  0 /  0
   M4             1163355        366794           31.53%             0 /  0 /  0
   M5             1441970        357096           24.76%             0 /  0 /  0
   M6             1403223        335490           23.91%             1 /  0 /  1
   M7             1405973        157002           11.17%             0 /  0 /  0

After the clock tree and its hold buffers (57% utilization) the same settings
left an overflow of 29 after 10 iterations, 25 of them on M6.

Two changes followed. The per-layer reserve of the second trial became the
flow's setting (``layer_adjustments``), and the floorplan now shares the
row's spare width among the channels by the pin edges that face them, which
takes the inner channels from 10 to 18.6 um and the end channels from 31.4
to 14.5 um. An inner channel carries about 530 nets of two banks, and a 10 um
channel has about 520 vertical tracks after the reserve.

The route stage then ran ``repair_design`` inside incremental global
routing, where it had not finished its first of 111,906 nets after 50
minutes. The stage was stopped, and the flow now repairs outside incremental
routing and only legalises inside it, in a global-route stage of its own.

Clock tree
==========

Trials of the clock-tree stage on this placement found four causes of the
long insertion delay of run 03 (clk_sb mean 423.4 ps at SS):

- The clock ports' modelled driver, a BUFx4, drove the whole trunk. A
  BUFx24 root buffer 3 um above each port took 18 ps off the clk_sb mean.
- The 245 clock gates were clustered 40 at a time over 120 um. Clusters of
  12 over 50 um took another 16 ps off.
- The builder pads whole branches with chains of delay buffers, and the
  padded branches became the latest. The stage now removes them and pads
  from the top of the tree down into a 40 ps window below the latest leaf.
- The scan stage put a clk_rec lockup latch beside the next flop of its
  chain, across the die from clk_rec, which made it 140 ps later than the
  rest of clk_rec. The stage now moves each latch beside the flop that
  feeds it.

With the first three changes, and placement parasitics without derate, the
clk_sb tree came to 299.1 to 343.5 ps at SS (mean 314.1 ps, skew 44.4 ps),
with clk_rec's mean 4.8 ps from clk_sb's, 511 BUFx12 for balance, and 10,665
hold buffers (4.67% of cell area) before hold repair reached its buffer cap
with -17.8 ps left. These figures come from the stage's own measurement on
placement parasitics, not from ``scripts/clock_tree.tcl``, which needs the
routed parasitics. The SRAM clock pins arrived 5 to 50 ps after their input
registers, because the wire from the chosen tree net to the buffer beside
the pin was not timed. The stage now moves each SRAM's feed up the tree,
timed, until the pin leads its registers.

What was not run
================

Detailed routing, the ECO stage and the GDS were not reached on this
placement.
