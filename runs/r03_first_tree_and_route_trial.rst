=========================================================
Run 03: placement without timing, clock tree, route trial
=========================================================

This run took commit 4abcfec through ``make finish THREADS=8
PLACE_TIMING_DRIVEN=0``. Placement without timing was chosen to reach the
clock tree and global routing within the time available, and it is the same
placement that CI makes. The run was stopped in the setup repair after the
tree, because global-route trials on its placement had already shown the
overflow below.

Results
=======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 84 s
     - 91,691 cells without macros
   * - floorplan
     - 7 s
     - core 280.044 x 200.070 um, die 284.364 x 204.390 um
   * - power grid
     - 137 s
     - M5 to M8 via stacks limited to two rows of cuts
   * - placement, without timing
     - 400 s
     - 29,841 um2, 53% utilization
   * - scan
     - 108 s
     - 19,153 flops in 16 chains of 1,197 to 1,198, 3 lockup latches, scan_out gated by scan_en
   * - clock tree
     - stopped in repair
     - clk_sb mean late arrival 423.4 ps at SS (limit 350), leaf nets 411.7 to 435.8 ps

The floorplan and scan check passed every item on ``5_scan.odb``::

   PASS utilization: 53.3%, target 54% +- 3
   PASS pin_gap: gap 137.18 to 147.18 um, centre 142.18, die centre 142.18, width target 10.0
   PASS scan/balance: 16 chains of 1197 to 1198 flops, within one

The early sign-off run on the same database gave SIGNOFF PARTIAL with lock,
placement, exceptions, constrained (19 of 19) and sdc (23 of 23) passing.

Placed timing at SS, ideal clocks, after scan::

   scan: placed SS clk_sb   WNS   -729.4 ps  TNS  -559311.9 ps  3084 endpoints failing
   scan: placed SS clk_rec  WNS    -18.1 ps  TNS      -36.2 ps  4 endpoints failing

Diagnosis
=========

Without timing-driven placement, the worst paths run from a packer's queue
count and into the row index's write data and bypass register. They are the
same cross-unit cones as in run 02, placed without regard to their length.

The clock tree balances the gated and ungated branches by added leaf buffers
(2,704 BUFx12, about 4.7% of cell area), which brought the clk_sb leaf nets
from 324.7 to 431.6 ps down to a spread of 24 ps, but at a mean of 423.4 ps,
above the 350 ps limit. The SRAM clock pins arrive after their input registers
(bank 1 at 459.8 ps), the opposite of the planned early arrival.

Global routing after placement overflowed by about 13,800 after three
iterations, mostly on M6 and M4. The read and write buses of the eight banks
cross the macro row, and over the macros M6 is the only horizontal signal
layer. Wider channels, cut rows in the pin gap, a lower placement density and
an M6 blockage over the macros each made the overflow larger.

What is open
============

- The setup paths between units need registers in the RTL (run 04).
- The clock tree needs a shorter trunk and the SRAM pins on an earlier tap.
- The bank buses need a floorplan in which they do not cross the macro row
  on M6, or fewer wires across it.
- Detailed routing, antennas, the ECO stage, fill and GDS have not run on the
  design.

The picture is ``r03_placed.png``.
