==============================================================
Run 19: the gates with crowded M2 pin access kept out of mapping
==============================================================

Run 17's first detailed-router pass and run 18's second left most of their
M2 end-of-line keep-out markers at a few multi-input AND-OR and OR-AND
gates, between the wires into one gate's own pins
(``r16_designed_tree_routed.rst``). This run keeps those gates out of
synthesis and every later stage, and rebuilds from a clean clone.

The cause, read from the kit's cell views
=========================================

The kit's LVT cell LEF (``asap7sc7p5t_28_L_1x_220121a.lef``, read with a
short script, not committed) gives each gate's input pins as M1 shapes.
In AO222x2, OA222x2, OA33x2, AO33x2, AO221x1 and AO221x2, AO32x1 and
AO32x2 the inputs are five or six single M1 rectangles, 0.018 um wide,
side by side at 0.054 um, and most of them span the same short height
(y 0.070 to 0.164 um in AO221x1 and in the B and C pins of AO222x2),
which holds two or three M2 tracks. Every pin is reached by a via up to
M2 inside that band, so that five or six M2 line ends meet within about
0.3 um, where the M2 end-of-line rule keeps its neighbours out. Gates
whose pins overlap less (AND5x1 and OR5x1, whose pins are staggered and
run from y 0.034 or to y 0.236; AO22x1, OAI22x1, AOI221x1, whose pins are
several rectangles) do not have the band, and run 17 did not read them as
dense in markers.

The change
==========

``flow/config.tcl`` adds ``AO222x* OA222x* OA33x* AO221x* AO32x*
AO33x*`` to the cells that no stage may use: every drive strength, since
AO221x2 and AO32x2, which the mapper took when only the x1 and x2 cells
of run 17 were left out, have the same pin shapes. A trial synthesis
with AO33x2 still allowed used it 231 times; with it excluded too, the
mapper uses OA211x2, OA21x2, AO21x1, OR3x1 and AND gates in their place.

Run 19
======

Clone of 7021e44 with the change, ``make grt THREADS=14``, then ``make
droute THREADS=14`` with the router's own schedule
(``ROUTE_FIRST_PASSES=64``), on a machine of the same kind whose cores
ran the flow about 1.5 times slower than run 17's (placement 2,008 s
against 1,360, tree 1,573 against 968, global route 2,119 against 1,507)
and the router about 2.4 times slower. The router was stopped in its
fourth pass (iteration 3), which had begun after 189.7 minutes of passes.

.. list-table::
   :header-rows: 1

   * - figure
     - run 17 (7021e44's flow)
     - run 19 (gates excluded)
   * - synthesized cells without macros; after the floorplan
     - 91,981; 92,915
     - 97,796; 98,730
   * - core, utilization at the floorplan
     - 280.476 by 200.340 um, 49.8%
     - 282.312 by 201.690 um, 49.7% (die 286.632 by 206.010 um, 59,049 um2)
   * - placed clk_sb setup after scan
     - -6.7 ps, 3 endpoints
     - -21.0 ps, 10 endpoints (TNS -95.3 ps)
   * - clk_sb leaf nets before padding
     - 188.7 to 349.5 ps
     - 181.8 to 372.3 ps
   * - padding buffers on branches and leaf nets, leaf nets after padding
     - 36 and 988, 308.9 to 355.8 ps
     - 64 and 1,056, 331.4 to 377.0 ps
   * - clk_sb mean late arrival, clk_rec after its match
     - 324.2, 324.0 ps
     - 346.5, 346.6 ps (4 buffers)
   * - SRAM clock pins, their input registers
     - 296.3 to 333.5 ps, 10.0 to 27.9 ps ahead
     - 287.2 to 328.7 ps, 14.8 to 54.4 ps ahead
   * - hold endpoints and buffers at the tree
     - 3,093, 4,311
     - 3,142, 4,925
   * - after the tree stage: setup, TNS, hold
     - -29.28, -552.76, +4.42 ps
     - -52.20, -939.46, +4.76 ps
   * - global route: setup before and after repair, TNS, hold
     - -150.93, -55.03, -452.25, -48.76 ps
     - -187.87, -42.26, -386.54, -62.17 ps
   * - global route: overflow, wire length
     - 0, 1,388,184 um
     - 0, 1,472,337 um (M2 46.7%, M3 47.6% of the resources)
   * - router violations after pass 0
     - 40,527 (21.6 minutes, peak 43.1 GB)
     - 34,136 (52.8 minutes, peak 45.3 GB)
   * - router violations after pass 1
     - not run (run 18, with SDFHx2 scan flops: 6,276)
     - 4,216 (85.7 minutes, peak 47.3 GB)
   * - router violations after pass 2
     - not run (run 13, on run 12's global route: 4,486)
     - 2,704 (51.2 minutes)

The router's own lines for the three passes::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 34136.
   [INFO DRT-0267] cpu time = 11:28:46, elapsed time = 00:52:50, memory = 41634.16 (MB), peak = 45314.40 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 4216.
   [INFO DRT-0267] cpu time = 18:36:30, elapsed time = 01:25:41, memory = 42400.29 (MB), peak = 47336.36 (MB)
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 2704.
   [INFO DRT-0267] cpu time = 11:15:33, elapsed time = 00:51:12, memory = 41763.68 (MB), peak = 47336.36 (MB)

Hold figures are at FF and setup at SS in ``func``, with the flow's SDC;
the tree figures are the tree stage's own lines at SS on placement
parasitics.

Reading
=======

The first pass fell by 16% (34,136 against 40,527), and the second left
4,216 violations, 33% fewer than run 18's 6,276 and fewer than any
earlier run after its second pass (run 13: 5,884, run 15: 6,532) or its
third (run 13: 4,486). The third pass left 2,704, where run 13's fourth
pass had been stopped. The change is adopted. The router's memory did not
fall: 45.3 GB at the peak of the first pass and 47.3 GB in the second,
with the 16 GB swap file in use (2 GB of it).

The change costs 5,815 cells (6.3%) and some setup, since each excluded
gate becomes two levels of smaller gates: placed setup fell from -6.7 to -21.0 ps and the setup
after the tree stage from -29.28 to -52.20 ps; after the global route's
repair the worst setup is better (-42.26 against -55.03 ps), since that
repair reached further. The latest clk_sb leaf net before padding came
22.8 ps later (372.3 against 349.5 ps), and the padding pulled the rest
to it, so that the clk_sb mean rose by 22.3 ps to 346.5 ps, 3.5 ps under
the 350 ps limit on the latest register, which the leaf nets after
padding (377.0 ps) now miss at the tree stage. Which leaf net is the
latest, and why it grew, was not read in this run. The SRAM clock pins'
lead over their input registers (aim 25 ps, within 15) came out at 14.8
to 54.4 ps, above 40 ps at four macros (54.4, 50.2, 43.2 and 41.6 ps). The
tree stage moves a feed only toward the root, one level (about 50 ps) at
a time, since an early SRAM clock eases the input hold; the lead comes
out of the read path's share of the cycle.

Not run
=======

- Violations by cell after the passes: the router writes its report at
  the end of its schedule, which this run did not reach before it was stopped.
- Any stage after the detailed route: the ECO stage, a GDS and a sign-off
  run.
- A CI dry run of this commit. The floorplan check and the early sign-off
  run were run on run 19's scan-stitched placement (timing-driven, where
  CI places without timing): the floorplan check passed every item, and
  the early sign-off passed its four checks (SIGNOFF PARTIAL, 10 minutes).
