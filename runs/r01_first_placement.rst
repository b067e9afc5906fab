=====================================
Run 01: first synthesis and placement
=====================================

The first full-size run took the RTL as it stood after its unit benches through
synthesis, floorplan, power grid, timing-driven placement and scan stitching,
with ``NUM_ENGINES`` = 4 and 4 threads. It decided the area work and the
pipelining between units that followed.

Results
=======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 53 s
     - 142,068 cells (plan 50,000, locked ceiling 100,000)
   * - floorplan
     - 6 s
     - core 307.15 x 219.51 um from 54% utilization at 1.4:1
   * - power grid
     - 127 s
     - grid built
   * - placement, timing-driven
     - 2,530 s
     - worst setup -843 ps, worst hold -17.8 ps (both corners loaded)
   * - scan
     - 172 s
     - 23,399 flops swapped, 16 chains of 1,462 to 1,463, 3 lockup latches

Placed timing at SS after scan, ideal clocks, before setup repair:

.. list-table::
   :header-rows: 1

   * - clock
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - clk_sb
     - -866.4
     - -1,580,671.8
     - 4,018
   * - clk_ed
     - -42.1
     - -1,313.8
     - 48
   * - clk_rec
     - 0.0
     - 0.0
     - 0
   * - clk_ring
     - 0.0
     - 0.0
     - 0

Cells per unit, from the synthesis report:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - spill and fill
     - 36,503
   * - unpack engine (4)
     - 4 x 6,242
   * - packer (4)
     - 4 x 4,685
   * - bank array
     - 16,399
   * - segment allocator
     - 15,427
   * - row index
     - 14,051
   * - ingress FIFO (4)
     - 4 x 1,888
   * - refill port (4)
     - 4 x 1,327
   * - refill dispatch
     - 2,222

Diagnosis
=========

The worst clk_sb paths cross unit boundaries with no register between them,
about 40 logic levels each: the engine's ``closed`` state into the spill and
fill engine's AR address register (-932 ps), and the packer's queue read
pointer into the row index's ``row_held`` flops (-885 ps). The unpack loop
(``pos[6]`` to ``pos[1]``) arrived at 906.8 ps against 883.7 ps required
(-23.1 ps), above the plan's 850 ps line at which the loop is restructured in
the RTL.

Most of the excess area sits in the store side, in the read multiplexers of
128- and 256-entry flip-flop arrays with several read ports (the spill queue's
linked list, the link table, the row state). No value of ``NUM_ENGINES`` in 4
to 6 comes near 50,000 cells, because the store side alone exceeded the plan's
whole block budget.

Timing-driven placement spent 15 to 20 minutes per rebuffering iteration at
this size. The same placement without timing took 3.5 minutes.

Fixes that followed
===================

- The unpack loop was restructured (position copy for the field shifter,
  per-nibble count and next-position select with no adder behind the count),
  and the engine's first bank read was registered (module alone, 620 ps at SS
  with scan flops, before wires).
- The store side was restructured for area, and the paths between units were
  registered.
- CI places without timing, because CI judges constraints, macros, supplies
  and the floorplan, not slack.

The picture is ``r01_placed.png``. The ten tall macros stand in one row along
the south edge with the pin gap at its centre, and the row index stands north
of the B3 and B4 channel.
