====
Runs
====

Each row is one run of the flow on the RTL of the commit named. Slack is at SS
in ``func`` with ideal clocks unless the stage is after the clock tree. A dash
means the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - 01
     - 9319f2a and earlier
     - scan-stitched placement
     - -866.4
     - -1,580,671.8
     - -17.8
     - \-
     - \-
     - 142,068
     - \-
     - r01_first_placement.rst
   * - 02
     - 4abcfec
     - scan-stitched placement
     - -468.9
     - -425,593.9
     - -18.41
     - \-
     - \-
     - 92,013
     - 28,042
     - r02_reworked_store.rst
   * - 03
     - 4abcfec
     - clock tree (stopped in repair); global-route trial
     - -729.4
     - -559,311.9
     - \-
     - about 13,800 after 3 iterations (trial)
     - \-
     - 91,691
     - 29,841
     - r03_first_tree_and_route_trial.rst
   * - 04
     - ef9e8e0
     - scan-stitched placement
     - -217.7
     - -128,987.8
     - -18.30
     - \-
     - \-
     - 91,691
     - 27,949
     - r04_registered_engine_requests.rst
   * - 05
     - 416206c
     - scan-stitched placement
     - -78.0
     - -2,734.2
     - \-
     - \-
     - \-
     - 92,272
     - 29,593
     - r05_retimed_cones.rst
   * - 06
     - 953d419
     - clock tree; global-route trials
     - -719.9
     - -540,694.7
     - -62.2 (after tree)
     - 1 (trial, before tree), 29 (after tree, 10 iterations)
     - \-
     - 91,699
     - 31,849
     - r06_route_trials.rst
   * - 07
     - 416206c
     - global route; detailed routing started, not finished
     - -18.5 (placed); -169.2 (global route, a scan path)
     - -133.0 (placed)
     - +3.05 (after tree, placement parasitics)
     - 0
     - \-
     - 92,272
     - 31,497 (after tree)
     - r07_full_pass.rst
   * - 08
     - 416206c
     - detailed routing, first pass done, not finished
     - -28.7 (global route)
     - -464.6 (global route)
     - -71.8 (global route)
     - 0
     - 46,979 after the first pass
     - 106,586 (global route)
     - 31,498 (after tree)
     - r08_detailed_route.rst
   * - 09
     - 416206c
     - GDS after one detailed-routing pass, whole sign-off run
     - -65.0 (routed)
     - -1,260 (routed)
     - -90.1 (routed, FF)
     - 0
     - 749 (38,083 router violations after one pass)
     - 106,779 (routed)
     - 16,646.8 (standard cells only)
     - r09_first_gds.rst
   * - 10
     - 416206c
     - GDS after one detailed-routing pass, whole sign-off run without the ECO stage; the ECO stage repaired timing, and its detailed routing ran out of memory
     - -73.0 (routed)
     - -1,439 (routed)
     - -77.4 (routed, FF)
     - 0
     - 861 (39,254 router violations after one pass)
     - 104,981 (routed, standard cells)
     - 16,460.0 (standard cells only)
     - r10_eco.rst
   * - 11
     - 416206c
     - run 10's routed database through the split ECO stage, GDS, sign-off run cut short when the machine was replaced
     - -44.7 (routed, after ECO)
     - -86.75 (routed, after ECO)
     - -1.8 (routed, FF, after ECO)
     - 430 (ECO global reroute)
     - not read (39,909 router violations after one pass)
     - \-
     - \-
     - r11_eco_route.rst
   * - 12
     - 416206c
     - rebuild from synthesis through the split ECO stage to the GDS, whole sign-off run
     - -60.1 (routed, after ECO)
     - -148.2 (routed, after ECO)
     - -2.4 (routed, FF, after ECO)
     - 0
     - 18 of 21 DRC items fail (39,753 router violations after the ECO stage's pass)
     - 109,187 (routed, standard cells)
     - 16,778.9 (standard cells only)
     - r12_clean_rebuild.rst
   * - 13
     - 416206c
     - run 12's global route through three passes of the detailed router, stopped in the fourth
     - \-
     - \-
     - \-
     - 0
     - not read (4,486 router violations after the third pass)
     - \-
     - \-
     - r13_route_convergence.rst
   * - 14
     - 416206c
     - rebuild from synthesis to the global route with the new grid, leaf clusters and restitched chains
     - -40.30 (global route)
     - -721.7 (global route)
     - -91.83 (global route, FF)
     - 0
     - \-
     - \-
     - \-
     - r14_rebuild_to_global_route.rst
   * - 15
     - 416206c
     - run 14's global route through two full passes of the detailed router (stopped in the third), then the first pass again in the new droute stage and a repair hop
     - \-
     - \-
     - \-
     - 0
     - not read (6,532 router violations after the second pass); 40,865 after the first pass in droute; the repair hop stopped in its check pass (DRT-1231)
     - \-
     - \-
     - r15_route_in_hops.rst
   * - 16
     - 416206c
     - the designed clk_sb top level (561ce78) from run 14's placement through the tree's repairs and the global route
     - -39.56 (global route)
     - -892.7 (global route)
     - -31.87 (global route, FF)
     - 0
     - \-
     - \-
     - \-
     - r16_designed_tree_routed.rst
   * - 17
     - 416206c
     - clean rebuild of c6cea13 to the global route, then the detailed router's first pass
     - -55.03 (global route)
     - -452.25 (global route)
     - -48.76 (global route, FF)
     - 0
     - not read (40,527 router violations after the first pass)
     - \-
     - \-
     - r16_designed_tree_routed.rst
   * - 18
     - 416206c
     - trial on run 17's placement: scan flops as SDFHx2, tree, global route and two detailed-router passes (not adopted)
     - -54.64 (global route)
     - -486.04 (global route)
     - -37.64 (global route, FF)
     - 0
     - not read (40,025 router violations after the first pass, 6,276 after the second)
     - \-
     - \-
     - r16_designed_tree_routed.rst
   * - 19
     - 416206c
     - clean rebuild with AO222, OA222, OA33, AO33, AO221 and AO32 gates kept out of mapping, to the global route and the detailed router's own schedule (stopped in its fourth pass)
     - -42.26 (global route)
     - -386.54 (global route)
     - -62.17 (global route, FF)
     - 0
     - not read (34,136 router violations after the first pass, 4,216 after the second, 2,704 after the third)
     - 97,796 (synthesized, without macros)
     - \-
     - r19_complex_gates_excluded.rst
   * - 20
     - 416206c
     - clean rebuild of 7255df8 to a converged detailed route (eight passes, no violation), streamed without the ECO stage, and ``make signoff`` (SIGNOFF FAIL)
     - -69.8 (sign-off, SS)
     - -1,630 (sign-off, SS)
     - -56.6 (sign-off, FF)
     - 0
     - 0 router violations; sign-off drc and lvs fail only on their stale pending rows
     - 97,796 (synthesized, without macros; the sign-off figure synth_cells is 98,730)
     - 59,049
     - r20_converged_route.rst
   * - 21
     - 416206c
     - run 20's route through the ECO stage at 5277886 (extraction in its own stage, the touched nets routed again on the kept wires to no violation), and the sign-off command with ``--record`` (SIGNOFF FAIL: crossings, and routing, drc and lvs on stale pending rows)
     - -19.0 (sign-off, SS)
     - -61.9 (sign-off, SS)
     - -2.8 (sign-off, FF)
     - 0
     - 0 router violations; sign-off drc and lvs fail only on their stale pending rows
     - 97,796 (synthesized, without macros)
     - 59,049
     - r20_converged_route.rst
   * - 22
     - 416206c
     - release run: ``make signoff THREADS=14`` with the stage inputs of c6ee4e9 (leaf buffers at their registers' centre; the ECO stage's useful skew, slew and capacitance repair); route converged in seven passes and the ECO route in seven (SIGNOFF FAIL: gatesim and crossings on stale pending rows; open ir, slack, clocks, electrical); ``--release`` on the same results: SIGNOFF FAIL, 22 passed, failed gatesim, crossings, ir, slack, clocks, electrical
     - -9.8 (sign-off, SS)
     - -212.4 (sign-off, SS)
     - -2.8 (sign-off, FF)
     - 0
     - 0 router violations; sign-off drc and lvs pass
     - 97,796 (synthesized, without macros)
     - 59,049
     - r22_release.rst
   * - 23
     - 416206c
     - run 22's route through two last ECO rounds (``extract_eco``, ``fix``, ``fix_route``, then ``extract_fix``, ``fix2``, ``fix2_route``) at the stage inputs of 6cc2c81, each round's route converged in seven passes; ``SIGNOFF FAIL``, 26 passed, failed electrical (one pin, _099253_/A2 at 323.7 ps at SS); the first round alone read setup -0.15 ps, hold -2.55 ps and 2 slew pins
     - +4.8 (sign-off, SS)
     - 0
     - +1.4 (sign-off, FF)
     - 0
     - 0 router violations; sign-off drc and lvs pass
     - 97,796 (synthesized, without macros)
     - 59,049
     - r23_last_eco_round.rst
   * - 24
     - 29c0899
     - the mended RTL, ``make grt THREADS=8`` at the stage inputs of 380960d; stopped at global route, no overflow after 32 extra iterations, setup far off on the bank read data, whose first-level crossbar loads lie at the bottom of the channels between the banks
     - -479.9 (global route, SS)
     - -84,303.4 (global route, SS)
     - -1.05 (tree stage, FF)
     - 0
     - \-
     - 98,622 (synthesized, without macros)
     - 59,338
     - r24_rtl_mends.rst
   * - 25
     - 5c9f2db
     - the read crossbar's first level by channel, at the flow of 380960d; ``make grt``, ``droute`` (8 threads), ``eco`` (14 threads); stopped before the ECO's routes; the detailed router's first passes end with 0 violations; the ECO stage read -78.5 ps of setup and -84.6 ps of hold on the routed wires, and left +0.08 ps of setup and -51.49 ps of hold (its first print of -5,292.7 ps after the useful-skew buffers was a stale figure of the timer, found and timed again with 7e5d04a)
     - -44.35 (global route, SS); -78.5 (routed, before the ECO)
     - -1,443.0 (global route, SS)
     - -84.6 (routed, before the ECO)
     - 0
     - 0 router violations after detailed routing
     - 98,778 (synthesized, without macros)
     - 59,360
     - r25_read_crossbar.rst
   * - 26
     - f005311
     - every port mend, at the flow of 7e5d04a; ``make extract`` (14 threads from placement), ``eco`` (14 threads); stopped after the ECO stage (-94.17 ps, hold -83.21 ps), before the ECO's routes; the detailed router ends with 0 violations; the read nets routed 1.71 times their half perimeter (run 25: 1.49), one of them 376 um for 58 um, and the routed setup misses are on the read path, which sizing took only to -94.17 ps
     - -120.29 (global route, SS); -149.6 (routed, before the ECO)
     - -4,840.3 (global route, SS)
     - -93.5 (routed, before the ECO)
     - 0
     - 0 router violations after detailed routing
     - 98,770 (synthesized, without macros)
     - 59,360
     - r26_all_mends.rst
   * - 27
     - f005311
     - the first-level gates of the read crossbar fixed in their own channels through global placement, at the flow of 5c6a795 otherwise; ``make grt`` (14 threads); the global route was still over capacity in its 39th of 40 extra iterations when it was stopped; a probe route of the tree database found the overflow all inside the macro row, where the 3,200 first-level outputs cross to the second level
     - -61.40 (tree, placement parasitics)
     - -3,891.3 (tree)
     - -
     - 130,839 (probe, 3 extra iterations)
     - -
     - 98,770 (synthesized, without macros)
     - 59,360
     - r27_r28_read_buffers.rst
   * - 28
     - f005311
     - a buffer on each bank read pin at the top of its channel, fixed through global placement; ``make eco`` (14 threads from placement) at the stage inputs of 1c0ff7b, then the ECO routes, three last ECO rounds and ``make signoff`` (2c6cb27, b3dece1, eca7f56); after the second round ``SIGNOFF FAIL``, 26 passed, failed slack (setup -6.8 ps, hold -20.9 ps at FF behind its slew splits); after the third ``SIGNOFF FAIL``, 25 passed, failed slack (setup -13.7 ps on 23 allocator clock-gate enables, hold met) and gatesim (``reset_sb`` at two of four seeds)
     - -39.85 (global route, SS); -43.4 (routed, before the ECO); -6.8 (sign-off, second round); -13.7 (sign-off, third round)
     - -1,647.76 (global route, SS); -15.9 (sign-off, second round); -101.8 (sign-off, third round)
     - -61.0 (routed, before the ECO); -20.9 (sign-off, FF, second round); +3.5 (sign-off, FF, third round)
     - 0 (5 extra iterations)
     - 0 router violations after each route; sign-off DRC 0
     - 98,770 (synthesized, without macros); 110,590 placed
     - 59,360
     - r27_r28_read_buffers.rst, r28_signoff.rst
   * - 29
     - f005311
     - a clean rebuild on a new machine at the stage inputs of run 28 (clone of 7c380dc, 14 threads) through ``make droute``, with run 28's figures at every stage it reached (0 router violations after seven passes, in 13,856 s against run 28's 6,385 s); its databases were used to try the threshold steps, and its route the ECO round of c8f03c9 up to its sizing (threshold swaps alone took setup from -43.4 to -23.9 ps and left 1,049 hold endpoints failing); no ECO route and no sign-off
     - -39.85 (global route, SS)
     - -1,647.76 (global route, SS)
     - -49.22 (global route); -61.0 (routed, extracted with via resistances)
     - 0 (5 extra iterations)
     - 0 router violations after detailed routing
     - 98,770 (synthesized, without macros)
     - 59,360
     - r29_r30_flow_rework.rst
   * - 30
     - f005311
     - run 29's build through the tree, then the global route of c8f03c9 with hold repaired on the global routes (5,239 buffers in six rounds); not routed further
     - -39.85 (global route, SS)
     - -1,674.92 (global route, SS)
     - +12.01 (global route, FF)
     - 0
     - \-
     - 98,770 (synthesized, without macros); 112,292 in the placement check
     - 59,360
     - r29_r30_flow_rework.rst
