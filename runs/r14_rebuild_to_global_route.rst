=======================================================
Run 14: a rebuild to the global route with the new grid
=======================================================

This run rebuilt the design from synthesis to the global route from a clean
clone of 1191f73 with ``make grt THREADS=14``, on the frozen RTL (416206c).
It is the first run with three changes that earlier runs judged on a
placement only: the power grid with M5 straps of 0.216 um and a 10 um mesh
(1f19b50), leaf clusters of 20 registers within 30 um and a clock buffer
every 50 um (07d86aa), and scan chains stitched again along the tree's leaf
nets (2d3443d). It was stopped at the global route, since the detailed
router takes more than four hours (run 13), and its stages are kept by
content hash for the next run to start from.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - run 12
     - run 14
   * - synthesis, floorplan, power grid
     - 113 s, 8 s, 196 s
     - 80 s, 6 s, 122 s (110 PDN-0110 warnings at one macro's VSS pin column, as before)
   * - placement
     - 2,289 s; setup +1.22 ps, hold -18.73 ps before scan
     - 1,896 s; setup +9.23 ps, hold -18.78 ps before scan; 122 TIELO and 21 TIEHI cells
   * - scan
     - 135 s; placed clk_sb -27.8 ps (8 endpoints)
     - 147 s; placed clk_sb -6.7 ps (3 endpoints), the other clocks met
   * - clock tree
     - 1,855 s
     - 1,558 s
   * - global route
     - 2,440 s
     - 2,341 s

Clock tree
==========

.. list-table::
   :header-rows: 1

   * - figure at SS, placement parasitics
     - run 12
     - run 14
   * - clk_sb leaf nets before padding, earliest and latest
     - 258.0 to 383.5 ps
     - 276.4 to 384.3 ps
   * - padding buffers on branches and leaf nets
     - 50 and 785
     - 34 and 825
   * - clk_sb mean late arrival, and clk_rec after its match
     - 361.1 ps, 367.2 ps (5 buffers)
     - 357.5 ps, 367.4 ps (5 buffers)
   * - SRAM clock pins
     - 292.7 to 345.0 ps, 13.9 to 62.5 ps ahead of their input registers
     - 329.6 to 335.1 ps, 22.5 to 30.1 ps ahead
   * - scan SI hops between leaf nets
     - 14,052 (stitched by location)
     - 2,631 (14,256 before the restitching)
   * - hold endpoints before repair, worst, total
     - 5,867
     - 2,606, -92.4 ps, -36,298.3 ps
   * - hold buffers inserted
     - 9,202
     - 5,454
   * - setup and hold after repair
     - -61.05 ps (the scan_out ports), +3.70 ps
     - -74.74 ps (the flow's bound on scan_out[13], 128 endpoints), +4.47 ps

The restitched chains took 41% fewer hold buffers at the tree, 3,748
cells. The leaf clusters did not lower the latest leaf net on this
placement (384.3 ps against 383.5), whereas on run 12's placement they had
lowered the latest register from 384.1 to 369.3 ps before padding, so the
insertion delay target still needs the designed top level of the tree. The
SRAM clock pins now arrive within 6 ps of each other and 22 to 30 ps ahead of
their input registers, against the planned 25 ps. The worst setup after the
tree is again the flow's bound on a scan_out port, 14 ps worse than in
run 12.

Global route
============

The global route kept no overflow on the new grid.

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 14
   * - overflow, resources used
     - 0, 29.37%
     - 0, 30.26%
   * - M3 and M5 capacity (the straps' cost)
     - 1,024,171 and 1,435,908
     - 983,372 and 1,376,477 (-4.0% and -4.1%)
   * - wire length, routed nets
     - 1,373,119 um, 106,067
     - 1,398,630 um, 102,662
   * - setup on global-route parasitics, before and after repair
     - -251.36 and -54.15 ps (scan_out[14]), TNS -3,660.5 ps
     - -275.01 and -40.30 ps (the flow's bound on scan_out[11], 82 endpoints), TNS -721.7 ps
   * - hold on global-route parasitics (repaired in the ECO stage)
     - -64.32 ps
     - -91.83 ps

Setup after the global route's repair is 13.9 ps better than in run 12 and
its total a fifth, while hold is 27.5 ps worse before the ECO stage's
rounds. The worst setup endpoints are again the flow's bound on the
scan_out ports.

Not done
========

- The detailed route, the ECO stage, the GDS and the sign-off run, so the
  new grid's IR drop and every routed figure are still open.
- The clock tree figures above are on placement parasitics; the project's
  clock report needs the routed database.
