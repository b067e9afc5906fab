=====================================================================
Runs 29 and 30: a clean rebuild, threshold rounds, hold on global routes
=====================================================================

Run 29 rebuilt the present RTL (f005311) from a clean machine with an empty
build folder, at 14 threads, in the clone R29 from 7c380dc. Its stages up to
the detailed route have the inputs of run 28, and they gave run 28's
figures exactly: 98,770 synthesized cells, 3,821 hold buffers at the tree,
setup -73.26 ps after the tree, -102.41 and -39.85 ps before and after the
global route's repairs with hold at -49.22 ps, and 33,234 and 3,895
violations after the router's first two passes.

Time is what this run measured. The stages up to the global route took 81
minutes and the detailed route 13,856 s (0 violations after seven passes: 33,234,
3,895, 2,514, 130, 3, 1, 1), with tests and other checks running beside
them at times (run 28: place 1,230 s, tree 774 s, global
route 562 s, detailed route 6,385 s). After that, run 28's flow spent 4,981
s on the ECO routes, about an hour on each of three later rounds' routes,
and about 47 minutes in the sign-off command, so the whole flow from a
clean checkout took well over eight hours. The flow was changed to need
at most one route after the detailed router, and none when threshold swaps
can mend what it leaves.

Changes
=======

* 455182a, 8e37ad7, 2c38f6a. Threshold steps (``flow/eco_threshold.tcl``)
  swap cells between the kit's R, L and SL flavours for setup, hold and
  slew. The flavours of each of the kit's 212 cells differ only in their
  implant layers, so a swap keeps every wire, and an ECO round no longer
  routes again the nets of a cell that only changed flavour (run 28's third
  round routed 793 nets again, for 263 threshold swaps among 279 sized
  cells). The routed round swaps first, and writes its database with every
  wire when the swaps leave nothing failing at the sign-off limits. The
  threshold round ``fix_vt`` (``flow/fix_vt.tcl``) swaps alone, so its
  timing is the routed timing.
* b1d35b1. The ECO stage's hold step serves an endpoint whose own setup
  slack cannot take a buffer at the pin nearest it on its hold path that
  can, as the last rounds did.
* c8f03c9. Hold is repaired on the global routes (``flow/grt_hold.tcl``),
  and the routed design gets one ECO round (``flow/fix_round.tcl`` on the
  wires extracted with via resistances) and the threshold round.

Trials
======

The threshold steps were tried on run 29's databases in OpenROAD processes of their
own, with placement parasitics where no route existed yet.

.. list-table::
   :header-rows: 1

   * - database and step
     - before
     - after
   * - scan-stitched placement, setup swaps to 25 ps
     - setup -14.8 ps
     - +7.0 ps, 102 cells one flavour faster in two rounds
   * - tree database, ``flow/fix_round.tcl`` end to end, setup swaps to 5 ps
     - setup -82.3 ps
     - -24.3 ps after eight rounds, 214 swaps
   * - the same, hold swaps to 4 ps
     - hold -70.5 ps, 2,810 endpoints within 4 ps
     - -70.5 ps, 2,349 endpoints still within 4 ps after 2,841 swaps; the
       round's buffers then left one endpoint failing
   * - the same, slew step
     - setup -6.6 ps after sizing and hold buffers
     - -70.0 ps, 35 setup and 270 hold endpoints failing: the step had split
       a clk_sb trunk net (``clk_sb_depth3_top``) behind a BUFx4, which moved
       every arrival behind it; clock nets are now left to the clock step
   * - tree database, the ECO stage's hold step (FF alone, two rounds)
     - 2,992 endpoints within 5 ps
     - 4,886 buffers, none held back

Run 29's route with the ECO round
=================================

``flow/fix_round.tcl``, as c8f03c9's ``eco`` stage runs it, was tried on
run 29's route, extracted with via resistances, in a build folder of its
own. That route has no hold repair on the global routes, since run 29 ran
run 28's flow up to the router.

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS
     - hold endpoints failing
     - pins over the slew limit
   * - routed, extracted with via resistances
     - -43.4 ps, 57 endpoints
     - 1,327 (worst -61.0 ps)
     - 150 over 310 ps
   * - setup swaps, five rounds, 69 cells faster
     - -23.9 ps, 8 endpoints, 18 paths without a cell left to swap
     -
     -
   * - hold swaps, four rounds, 2,347 cells slower
     -
     - 1,049 (worst -57.1 ps)
     -
   * - slew swaps, two rounds, 9 drivers faster
     -
     -
     - 162 over 310 ps, 136 over the 320 ps limit, from 13 drivers
   * - clock step, then sizing
     - +5.0 ps, none failing
     - 1,051
     - 162

Threshold swaps alone therefore do not close this route: setup stops at
-23.9 ps, the hold swaps moved the worst hold path by 3.9 ps only, and the
pins over the slew limit hang on 13 drivers, of which the swaps changed 9
with little effect. The round then needs its sizing, hold buffers
and slew splits, and an ECO route. The setup that sizing must mend after
the route is the setup that the global route's repair leaves (-39.85 ps),
so the flow routes without an ECO route only once setup is closed before
the detailed router.

Run 30
======

Run 30 is run 29's build folder through the tree, taken through the global
route of c8f03c9 at 14 threads (1,574 s, beside run 29's detailed route).

.. list-table::
   :header-rows: 1

   * - global route
     - run 29 (run 28's flow)
     - run 30
   * - hold buffers on the global routes
     - none
     - 5,239 in six rounds (3,430, 1,140, 450, 181, 34, 4), none held back by
       setup
   * - worst hold, FF
     - -49.22 ps
     - +12.01 ps
   * - worst setup, SS
     - -39.85 ps
     - -39.85 ps (TNS -1,674.92 ps against -1,647.76 ps)
   * - overflow
     - 0
     - 0 after each round's incremental route; 112,292 cells legal

What was not done
=================

The detailed route of run 30 was not started, since it would not have
ended before the machine stopped, so no layout of the present flow exists
and the sign-off command did not run. Run 29's route was not taken through
an ECO route, and the ECO round's trial on it was stopped after its sizing.
``flow/fix_vt.tcl`` has not run on a routed database. The last layout that reached the sign-off command is still
run 28 (``runs/r28_signoff.rst``).
