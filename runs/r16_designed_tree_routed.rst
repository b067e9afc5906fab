=====================================================================
Runs 16 and 17: the designed clk_sb tree to the global route, and hops
=====================================================================

These runs carry the designed top level of the clk_sb tree (2360f4d)
through the tree stage's repairs and the global route, and take the
repair hops of the detailed router past the check pass at which run 15's
hops had stopped. Run 16 started from run 14's scan-stitched placement;
run 17 rebuilt everything from a clean clone of c6cea13 after the machine
was replaced and run 16's build folder was lost.

Hops stopped by DRT-1231: the cause
===================================

Run 15's repair hops stopped their check pass with DRT-1231 ("does not
have access point") at eight flop pins in all, one or a few per attempt.
Each of the eight was read on run 15's first pass (7_2_droute.odb). All
are SDFHx1 D or SI pins, whose pin shapes lie on M2; SDFHx1 also has a
1.0 um M2 scan-enable pin and four M2 obstructions, so that few M2 tracks
stay free over it. At each of the eight the saved wire ran along the
pin's own M2 shape across a gcell line (gcells are 0.57 um, 499 by 359 of
them), away from the pin's access point. The router cuts routes at its
workers' edges, which lie on gcell lines; a worker whose edge falls on
such a line finds the pin's piece without an access point and stops the
check pass.

``flow/route_prescan.py`` (c6cea13) lists, before every hop, the pins whose
net has a wire point on a gcell line inside the pin's shape on the pin's
layer, and the hop takes those nets' wires off so that the router routes
them again from their guides. It fails on a bad input (a missing file:
rc 134; a floorplan database without a gcell grid: rc 1, "no gcell grid").
On run 15's first pass it took 26 s and listed 538 pins on 473 nets (443
SE, 50 D, 13 SI and 32 macro pins), all eight known pins among them. On a
small ASAP7 test design, nets whose wires were taken off so were routed
again by the check pass and the repair passes, which ended clean.

With the list, the first hop on run 15's first pass (40,865 violations)
ran its check pass to the end without DRT-1231: pin access about 7.6
minutes, the check pass 53.7 minutes at a peak of 46.3 GB on 14 threads,
32,860 violations. Its repair passes had started when the machine was
replaced; nothing of them was saved or read.

The stage runner (``flow/stage.sh``) also gained a check: an input file
that is missing now fails the stage. Its hash had left such a file out
without a word, which was seen for ``flow/cts_trunk.tcl`` in a run folder
that lacked it. The check was seen to fail on a stage given a missing
input.

Run 16: the designed tree on run 14's placement
===============================================

Clone of 561ce78 with run 14's stages up to the scan-stitched placement,
``make grt THREADS=8``. The build folder was lost with the machine; the
figures below are the flow's own lines as read during the run.

Run 17: rebuild from a clean clone
==================================

Clean clone of c6cea13, ``make grt THREADS=14``, then ``make droute
THREADS=14 ROUTE_FIRST_PASSES=0`` and ``make repair THREADS=14
REPAIR_HOP_PASSES=2``. Stage times: synthesis 55 s (91,981 cells without
macros), floorplan 6 s (92,915 cells, 49.8% utilization now, core 280.476
by 200.340 um), power grid 90 s, placement 1,360 s, scan 101 s (16 chains
of 1,205 or 1,206 flops, 3 lockup latches; placed clk_sb -6.7 ps at 3
endpoints, the other clocks met), clock tree 968 s, global route 1,507 s.

The tree figures read in run 16 (top level, leaf nets, padding, the
clk_rec match, restitching) came out the same in run 17; the hold repair
differed by one endpoint and one buffer. The figures, from run 17's log:

.. list-table::
   :header-rows: 1

   * - figure at SS, placement parasitics
     - run 14 (builder's top level)
     - runs 16 and 17 (designed top level)
   * - clk_sb top level
     - the builder's buffers
     - trunk to (138.4, 92.2) um, 89 builder buffers replaced by 111
   * - clk_sb leaf nets before padding
     - 276.4 to 384.3 ps
     - 188.7 to 349.5 ps
   * - padding buffers on branches and leaf nets
     - 34 and 825
     - 36 and 988
   * - clk_sb leaf nets after padding
     - \-
     - 308.9 to 355.8 ps
   * - clk_ed, clk_rec, clk_ring leaf nets after padding
     - \-
     - 273.9 to 311.4, 239.7 to 268.7, 195.9 to 218.3 ps
   * - clk_sb mean late arrival, and clk_rec after its match
     - 357.5 ps, 367.4 ps (5 buffers)
     - 324.2 ps, 324.0 ps (3 buffers; clk_sb leads by 0.3 ps)
   * - SRAM clock pins
     - 329.6 to 335.1 ps, 22.5 to 30.1 ps ahead
     - 296.3 to 333.5 ps, 10.0 to 27.9 ps ahead of their input registers
   * - flops restitched along the leaf nets, hops between leaf nets after
     - \-
     - 19,294, 14,256 before and 2,631 after

Timing and hold at the tree and the global route (SS setup in ``func``,
hold at FF, the flow's SDC):

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 16
     - run 17
   * - hold endpoints at the tree, hold buffers inserted
     - \-, 5,454
     - 3,094, 4,312
     - 3,093, 4,311
   * - after the tree stage: setup, TNS, hold
     - -74.74 ps, \-, \-
     - -29.28 ps, -552.8 ps, +4.42 ps
     - -29.28 ps, -552.76 ps, +4.42 ps
   * - global route, setup before repair
     - -275.0 ps
     - -153.69 ps
     - -150.93 ps
   * - global route, setup after repair, TNS
     - -40.30 ps, -721.7 ps
     - -39.56 ps, -892.7 ps
     - -55.03 ps, -452.25 ps (worst endpoint of the repair's last line: scan_out[13])
   * - global route, hold (repaired in the ECO stage)
     - -91.83 ps
     - -31.87 ps
     - -48.76 ps
   * - overflow
     - 0
     - 0
     - 0
   * - wirelength
     - \-
     - 1,378,511 um
     - 1,388,184 um
   * - usage M2, M3, M4, M5, M6, M7
     - \-
     - 45.1, 44.1, 37.1, 25.8, 30.3, 12.2%
     - 45.25, 44.20, 37.22, 26.27, 30.57, 12.37%

The designed top level lowered the clk_sb mean by 33.3 ps and the clk_rec
match followed it, so the two meet within 0.3 ps at the tree stage. The
latest clk_sb leaf net after padding, 355.8 ps at SS on placement
parasitics, is still over the 350 ps target, and the spread before padding
widened, so the padding grew by 163 buffers. The tree needed 1,143 fewer
hold buffers than run 14's, and the global route starts from less than
half of run 14's setup miss. Runs 16 and 17 differ from the global route
on, although their tree figures match; run 16 ran the tree and the global
route on 8 threads from run 14's placement (1191f73), run 17 all stages on
14 threads, and the OpenROAD results repeat only at a fixed thread count.
Which of the two caused the difference was not traced.

Run 17: the first pass, read by cell
====================================

``make droute THREADS=14 ROUTE_FIRST_PASSES=0`` on run 17's global route
took 1,539 s: the first pass ran 21.6 minutes at a peak of 43.1 GB (run
15: 57.1 minutes on the earlier machine) and left 40,527 violations::

   [INFO DRT-0199]   Number of violations = 40527.
   eolKeepOut           0  13056      0    808      0   1239      0    186      0     46      0      6
   Recheck             26   6376      0   4657      0   1877      0    488      0    160      0     53

The route's report holds 31,549 markers. ``scripts/cell_boxes.py`` writes the
standard cells' boxes of the database and ``scripts/drc_by_cell.py`` counts
the markers by rule, layer and the master of the cell that holds each
marker's centre (it fails on a marker line that does not parse and on a
report without markers, both seen). By cell:

.. list-table::
   :header-rows: 1

   * - master
     - markers after the first pass
     - M2 end-of-line keep-out markers
     - share of the cell rows' width
   * - SDFHx1 (scan flops)
     - 8,539
     - 534
     - 43.2%
   * - AO222x2
     - 2,516
     - 1,504
     - 2.8%
   * - AO21x1
     - 2,286
     - 1,338
     - 5.7%
   * - OA222x2
     - 2,122
     - 1,279
     - 2.2%
   * - OA33x2
     - 1,574
     - 932
     - 1.1%
   * - AO221x1
     - 917
     - 592
     - 0.5%
   * - outside standard cells
     - 4,872
     - 120
     - \-

The M2 end-of-line keep-out, the largest class (8,536 markers), lies at the
multi-input AND-OR and OR-AND gates, not at the scan flops: 0.9 to 1.8
markers per um of AO222x2, OA222x2, OA33x2, AO221x1 and AO32x1 against
0.02 for SDFHx1. At those five gates and AO21x1, 5,831 of 5,937 such
markers name two nets that both connect to the gate under them (read
with an OpenROAD Python query of the pins' nets, not committed), so the conflicts lie between the
access wires of one cell's own pins, which spacing the cells apart does
not remove.

Trial: scan flops as SDFHx2
===========================

Since the DRT-1231 pins were SDFHx1 pins on M2, a trial mapped every
DFFHQNx1 to SDFHx2 instead of SDFHx1 (D and SI on M1, 4% wider, pin
capacitance within 6%). It reused run 17's placement, since only the scan
stage reads the mapping, and ran the scan, tree, global-route and droute
scripts by hand on 14 threads (``ROUTE_FIRST_PASSES=1``); the change was not
committed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 17 (SDFHx1)
     - trial (SDFHx2)
   * - placed clk_sb setup after scan
     - -6.7 ps, 3 endpoints
     - -6.3 ps, 3 endpoints
   * - clk_sb leaf nets after padding, padding buffers
     - 308.9 to 355.8 ps, 36 and 988
     - 314.3 to 368.9 ps, 43 and 993
   * - clk_sb mean, clk_rec lead
     - 324.2 ps, clk_sb leads by 0.3 ps
     - 328.8 ps, clk_sb leads by 4.9 ps
   * - hold buffers at the tree; setup, TNS after the tree stage
     - 4,311; -29.28 ps, -552.76 ps
     - 4,081; -52.50 ps, -1,902.75 ps
   * - global route: setup before and after repair, TNS, hold
     - -150.93, -55.03, -452.25, -48.76 ps
     - -126.17, -54.64, -486.04, -37.64 ps
   * - router violations after pass 0
     - 40,527 (21.6 minutes, peak 43.1 GB)
     - 40,025 (22.3 minutes, peak 43.6 GB)
   * - router violations after pass 1
     - not run
     - 6,276 (32.5 minutes, peak 47.3 GB)

The flop change lowered the first pass by 1.2% and worsened the tree's
latest leaf net by 13.1 ps, so it is not adopted. After the second pass
the trial's 6,276 markers lie at SDFHx2 (1,516, mostly M3 spacing and M2
recheck) and again at the gates above: AO222x2 852, OA33x2 722, OA222x2
556, AO221x1 416, together 2,546 (41% of the markers on about 7% of the
rows' width), of which 1,647 are M2 end-of-line keep-out (2,481 in all).

Synthesis with AO222x2, OA222x2, OA33x2, AO221x1 and AO32x1 excluded (a
trial of ``flow/config.tcl``, not committed) gave 96,119 cells without
macros against 91,981, under the 100,000-cell ceiling; the mapper took
AO221x2 (1,681) and AO32x2 (403) in their place, whose pin access was not
judged. It was not placed or routed.

Not run
=======

- The repair hops on run 17's first pass, and any pass after the second.
- Placement and routing of the synthesis without the five gates.
- The ECO stage, a GDS and a sign-off run for runs 16 and 17.
