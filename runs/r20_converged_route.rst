=====================================================================
Run 20: the detailed route converges, and the first sign-off verdict
=====================================================================

Run 19's flow (AO222, OA222, OA33, AO33, AO221 and AO32 gates kept out of
mapping) rebuilt from a clean clone of 7255df8 and taken through the
detailed router's own schedule to its end, then streamed without the ECO
stage and judged by ``make signoff``. The ECO stage's detailed route, tried
on the same database, is recorded as run 21 below.

Run 20
======

``git clone`` of 7255df8, ``make finish THREADS=14`` on a machine of the
same kind with faster cores than run 19's (placement 1,076 s against
2,008). Up to the global route the run repeats run 19 figure for figure
(97,796 synthesized cells, placed clk_sb setup -21.0 ps, the same tree
lines, global-route setup -42.26 ps after repair, hold -62.17 ps at FF,
1,472,337 um of global wire), as the flow is deterministic at a fixed
thread count.

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synth, floorplan, pdn
     - 46 s, 5 s, 72 s
   * - place, scan
     - 1,076 s, 70 s
   * - cts
     - 781 s
   * - grt
     - 1,098 s
   * - droute (the router's own schedule, 8 passes)
     - 5,402 s (85.8 minutes in the passes)
   * - repair, route (antenna check, fill)
     - 0 s, 14 s
   * - finish with ``ECO=0``
     - 40 s

The router's own lines, every pass::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 34136.
   [INFO DRT-0267] cpu time = 04:29:03, elapsed time = 00:20:45, memory = 40215.69 (MB), peak = 43485.23 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 4216.
   [INFO DRT-0267] cpu time = 06:36:26, elapsed time = 00:30:05, memory = 42060.58 (MB), peak = 47786.56 (MB)
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 2704.
   [INFO DRT-0267] cpu time = 04:09:31, elapsed time = 00:19:07, memory = 40999.18 (MB), peak = 47786.56 (MB)
   [INFO DRT-0195] Start 3rd optimization iteration.
   [INFO DRT-0199]   Number of violations = 66.
   [INFO DRT-0267] cpu time = 02:13:27, elapsed time = 00:10:23, memory = 40871.73 (MB), peak = 47786.56 (MB)
   [INFO DRT-0195] Start 4th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0267] cpu time = 00:07:14, elapsed time = 00:03:28, memory = 40871.98 (MB), peak = 47786.56 (MB)
   [INFO DRT-0195] Start 5th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0195] Start 6th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0195] Start 7th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 17:53:42, elapsed time = 01:25:49, memory = 40872.97 (MB), peak = 47786.56 (MB)

The fourth pass, where run 19 was stopped, took the count from 2,704 to 66,
and the router's schedule ended with no violation after its eighth pass.
The first three passes are run 19's counts; the claim that a clean route
needs many hour-long passes does not hold on this flow: the whole schedule
took 85.8 minutes at 14 threads. The repair hops had nothing to do, and the
antenna check found 0 net and 0 pin violations.

Sign-off verdict (run 20, without the ECO stage)
================================================

``ECO=0 make signoff THREADS=14`` in the clone (the flow's stages were kept
by their hashes; the sign-off command ran from 03:01 to 03:40)::

   SIGNOFF FAIL sbuf (not signed off): 18 passed; failed: gatesim, crossings, routing, drc, lvs, record; open: ir, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - run 20
   * - routing
     - 6 of 7 items; the one miss is the pending row ``sbuf:routing``, under which nothing fails any more
   * - lvs
     - 7 of 8 items; the one miss is the pending row ``sbuf:lvs``, under which nothing fails
   * - drc
     - 3 of 4 items; the one miss is the pending row ``sbuf:drc``, under which nothing fails (the deck ran on 122 of the die's 609 windows; 63,939 markers lie in 16 rules that stock blocks break too and are not judged)
   * - crossings
     - 10 of 11: ``u_fifo3.g_read_sync[1].u_sync.meta``, a synchronizer's first stage, feeds ``scan_lockup_15_1104`` as well as its second stage, since the scan order put it last in its clock's run of chain 15
   * - gatesim
     - 23 of 24: the final netlist fails the bench's ``collide`` test from random start 1 (``ERROR refill2: ROW_ABSENT for row 189 (serial 445, lane 0), which holds data`` at 22,308.5 ns); the synthesized netlist passes the same test and start, and the final netlist passes ``equiv`` (with scan_en and test_mode at 0)
   * - slack, setup
     - -69.8 ps at SS in func, 104 of 40,194 endpoints, 1.63 ns in all (``u_banks.read_hot_2[10]`` into engine 1's window word 91); met at TT and FF and in shift
   * - slack, hold
     - func: -39.1 ps at SS (15 endpoints), -50.6 ps at TT (93), -56.6 ps at FF (854); shift: -39.1 (24), -50.6 (173), -56.6 ps (1,035); no ECO stage
   * - electrical
     - slew over 320 ps at 243 pins at SS, worst 476.7 ps at ``place10673/A``; one pin over capacitance, ``_106235_/Y`` 23.47 fF at SS (limit 23.04)
   * - clocks
     - clock slew 218.6 ps at TT (limit 60) at an engine 3 window flip-flop, 232 of 19,307 clock pins over
   * - ir
     - VSS 3.15% (limit 3), 22.0 mV at bank 0's macro; VDD 2.50% (17.5 mV)
   * - record
     - 14 of 18: synthesized cells, wire length, power and hold slack differ by more than 2% from ``runs/signoff.csv`` (run 10's figures)
   * - size, placement, structure, grid, design, bench, coverage, equiv, power, parasitics, corners, macros, exceptions, constrained, sdc, rtl, mutants, goals
     - pass

Figures of the run (the command's own line)::

   figures: bench_ingress_rate=4 bench_refill_rate=0.9961 bench_refill_latency_cycles=10 synth_cells=98730 die_area_um2=59049 core_area_um2=56940 cell_area_um2=16707 wire_length_um=1.2136e+06 power_mw=122.35 period_ns=0.9375 setup_slack_ns=-0.069826 hold_slack_ns=-0.056646 timed_endpoints=81768 exceptions=20 excepted_endpoints=692 max_delays_ns=0.9375

Own scripts on the same database (``make signoff``'s later steps)
==================================================================

``make signoff`` ran from 03:01 to 04:02 and ended::

   signoff: flow PASS
   signoff: signoff FAIL
   signoff: timing_targets FAIL
   signoff: views PASS
   signoff: scan_shift PASS
   signoff: four_state PASS
   signoff: NOT SIGNED OFF, 2 of 6 steps failed (signoff/pending lists the known misses)

with ``views: PASS, 14 views in build/views, 1226 signal pins alike in the
LEF, the netlist and 6 Liberty files``, ``scan shift: PASS, 19294 flops
and 3 lockup latches in 16 chains`` on the final database, and the
four-state run passing (20,624 checks).

``scripts/timing_targets.sh`` on the sign-off parasitics. The hold report
agrees with the sign-off command at every corner and mode named above
(func at FF: -56.6 ps at 854 endpoints in both).

Hold by class, func at FF (endpoints failing, worst)::

   hold_report: func  FF sram_input        1454       68      -22.5       -467.8
   hold_report: func  FF sb_rec             415       67       -9.4       -255.0
   hold_report: func  FF scan_si          19275      256      -56.6      -2312.7
   hold_report: func  FF functional       18258      463      -28.3      -3304.7

Ports and the lockup latches' SI pins meet hold at every corner.

Clock tree at SS, register pins (``clock_tree``), against the limits of
350 ps insertion, 80 ps skew and 40 ps between the clk_sb and clk_rec
means::

   clock_tree: SS clk_sb    register   15987    291.6    336.8    408.4    116.8
   clock_tree: SS clk_sb    sram          11    283.1    310.3    332.8     49.6
   clock_tree: SS clk_rec   register     402    329.3    350.2    397.2     67.9
   clock_tree: SS clk_ed    register    2815    240.4    272.5    281.8     41.4
   clock_tree: SS clk_ring  register     103    180.4    194.2    200.7     20.4
   clock_tree: SS mean clk_sb less mean clk_rec   -13.4 ps, register pins

It fails the insertion delay of clk_sb (408.4 ps) and clk_rec (397.2 ps)
at SS and the clk_sb skew at SS, TT and FF (116.8, 94.8 and 91.2 ps); the
means are 13.4 ps apart. ``cell_mix``: hold cells 2.15% of cell area
(limit 10%), SLVT 5.31% (limit 32%), both pass.

Why the clk_sb tree is late
===========================

Read on the tree stage's database with a short script (not committed)
at the tree stage's wire model (clock wires at M5's resistance), after
its hold repair: the latest clk_sb leaf nets (376 to 382 ps) are

- depth-1 leaves on the west edge (``clknet_leaf_31`` and ``_32``,
  ``_35``, at x 13 to 23 um, y 146 to 170 um): the root's buffer, the
  depth-1 top at the trunk's end (139.4, 92.3 um), three BUFx12 padding
  buffers on that top's output (about 77 ps), ``clk_sb_depth1_branch_61``,
  a 113 um wire to ``clk_sb_depth1_branch_63`` at (49.0, 128.0) (about 47
  ps), then a 60 um leaf wire;
- leaves behind the engines' window clock gates, three levels of the
  designed tree, the gate (about 40 ps) and two levels of the builder's
  subtree behind it;
- leaves whose branch padding overshot the window (a chain of five
  BUFx12 at the trunk's end and two more at a depth-2 branch).

So the padding, which takes every leaf up to the latest, sets the mean,
and the latest leaves are those with the longest single wire from the
trunk's end and those behind a clock gate. Shortening those (a buffer at
the middle of the 113 um wire, the gates' subtrees one level shallower)
is the next change to the tree; it has not been made.

Run 21: the ECO stage on run 20's route
=======================================

``make finish`` at 7255df8 went on from the route into the ECO stage:
routed setup -69.8 ps and hold -56.6 ps on the stage's own extraction,
sizing and threshold swaps to -21.70 ps, 2,632 hold buffers in six rounds
(9 pins held back by their setup slack), hold -3.09 ps, 7,441 nets to
route again. Its router, keeping the other wires, reported 1,734,349
violations at 30% of its first pass and 2,781,417 at 60%, and was
stopped.

Cause: ``extract_parasitics`` rewrites the wires of the database in
memory. On run 20's routed database, net ``_000000_``'s wire had 39
entries before extraction and 7 after, and the same for every net read;
setup repair, the hold buffers, detailed placement and the incremental
global route changed no wire when the SPEF was read instead of extracted
(two short trial sessions, not committed). The ECO stage wrote the
extracted wires back, and 104,449 of the 104,676 untouched nets' wires in
its database differed from the routed ones. With the extraction moved to
a stage of its own that writes no database (``flow/extract.tcl``), the
ECO router on the same edits found 4,287 violations at 30% of its first
pass, and then stopped with ``DRT-1231`` at
``u_fifo1.g_entry[4].word[30]$_DFF_P_/D`` after 15 minutes, at 40 GB.
``flow/eco_route.sh`` now lists such pins before the router starts
(``flow/route_prescan.py``: 97 pins on run 20's route) and after each
stop, and routes their nets again.

Run 21 is that flow, 5277886: a copy of run 20's build folder, whose
stages up to the route were kept by their hashes, and ``make finish
THREADS=14``, which ran the new extraction stage, the ECO stage (the same
lines as above: -21.70 ps setup and -3.09 ps hold after its repairs,
2,632 hold buffers, 7,441 nets) and ``flow/eco_route.sh``. The prescan
listed 97 pins, whose 96 nets were taken off their wires with the 7,441,
and the router's first attempt ran its own schedule to no violation::

   [INFO DRT-0199]   Number of violations = 12773.
   [INFO DRT-0267] cpu time = 05:28:14, elapsed time = 00:26:05, memory = 43013.26 (MB), peak = 47108.77 (MB)
   [INFO DRT-0199]   Number of violations = 2648.
   [INFO DRT-0267] cpu time = 04:54:14, elapsed time = 00:22:34, memory = 42935.57 (MB), peak = 47345.71 (MB)
   [INFO DRT-0199]   Number of violations = 2446.
   [INFO DRT-0267] cpu time = 02:36:53, elapsed time = 00:12:04, memory = 40939.07 (MB), peak = 47345.71 (MB)
   [INFO DRT-0199]   Number of violations = 42.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 16:15:35, elapsed time = 01:16:55, memory = 40987.06 (MB), peak = 47345.71 (MB)

The stage took 4,882 s, as long as the route stage's own schedule, and
peaked at 47.3 GB: keeping the untouched wires saves the router's work on
them, but each pass still walks the whole die, and the hold buffers
placed among the kept wires left 12,773 violations after the first pass.
The antenna check found no violation, and finish streamed the GDS in 38 s.

Sign-off verdict (run 21, after the ECO stage)
==============================================

``signoff run signoff/sbuf.toml -j 12 --record`` in the run 21 clone
(5277886's configuration and pending rows), 05:14 to 05:42::

   SIGNOFF FAIL sbuf (not signed off): 19 passed; failed: crossings, routing, drc, lvs; open: ir, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - run 20, without the ECO stage
     - run 21, after the ECO stage
   * - routing, drc, lvs
     - fail only on their stale pending rows
     - the same (64,678 DRC markers in 17 rules that stock blocks break too, not judged)
   * - crossings
     - 10 of 11 (the synchronizer stage ahead of a lockup latch)
     - the same (the scan order is run 20's)
   * - gatesim
     - 23 of 24 (``collide`` from start 1 on the final netlist)
     - 24 of 24
   * - slack, setup
     - -69.8 ps at SS in func, 104 endpoints, 1.63 ns in all
     - -19.0 ps at SS in func, 6 of 40,194 endpoints, 61.9 ps in all (``g_engine[1].u_engine.take_req_q`` into ``u_index.held_valid[1]``); met elsewhere
   * - slack, hold
     - -56.6 ps at FF, 854 endpoints in func
     - -2.8 ps at FF in func and shift, 4 endpoints, 7.6 ps in all (an engine's window word into the next window's word); met at SS and TT
   * - electrical
     - slew over 320 ps at 243 pins at SS (worst 476.7 ps), one pin over capacitance
     - slew at 236 pins at SS (worst 473.8 ps at ``place10673/A``), one pin over capacitance (``_106235_/Y`` 23.49 fF)
   * - clocks
     - 218.6 ps at TT, 232 pins
     - 221.45 ps at TT, 232 pins
   * - ir
     - VSS 3.15%, VDD 2.50%
     - VSS 3.1486%
   * - record
     - 14 of 18
     - figures written to ``runs/signoff.csv``

Figures::

   figures: bench_ingress_rate=4 bench_refill_rate=0.9961 bench_refill_latency_cycles=10 synth_cells=98730 die_area_um2=59049 core_area_um2=56940 cell_area_um2=16899 wire_length_um=1.2175e+06 power_mw=122.55 period_ns=0.9375 setup_slack_ns=-0.019029 hold_slack_ns=-0.002844 timed_endpoints=81768 exceptions=20 excepted_endpoints=692 max_delays_ns=0.9375

``scripts/timing_targets.sh`` on run 21 (on the sign-off run's
parasitics) agrees with the command on hold (-2.8 ps at FF, 4 functional
endpoints; the scan SI, SRAM input, clk_sb to clk_rec and port classes
meet it) and reads 7,557 hold cells, 550.9 um2, 3.26% of cell area
(functional 3,176, scan SI 2,073, ports 1,417, SRAM inputs 712, clk_sb to
clk_rec 179), SLVT 5.61%; clk_sb 408.5 ps and clk_rec 398.2 ps at most at
SS (limit 350), clk_sb skew 116.6, 94.4 and 91.1 ps at SS, TT and FF
(limit 80), means 14.0 ps apart (limit 40). Views, scan shift and the
four-state run were not run on run 21.

The gate-level ``collide`` miss of run 20 did not recur on run 21's final
netlist, which differs from run 20's by the ECO stage's cells; that fits
a dependence on the random initial state, and does not show the miss
gone.

Not run
=======

- The scan-order change that keeps a synchronizer's first stage off the
  end of each clock's run has been run through the scan stage and the
  floorplan check only (on run 20's placement: all chains pass, where
  run 20's scan database fails chain 15), not through a tree, a route or
  the sign-off command.
- The cause of the gate-level ``collide`` failure has not been traced.
  Read so far, with the sign-off command's own bench builds: the final
  netlist passes ``collide`` from random starts 2 to 41 and fails only
  from start 1, and passes from start 1's stimulus with every state
  element starting at 0 (``+verilator+rand+reset+0``); the synthesized
  netlist and the RTL pass from start 1, and the synthesized netlist from
  starts 2 to 41. So the miss depends on the final netlist's random
  initial state, which points at a state element that reset does not
  reach or at an ordering of events in the zero-delay simulation of the
  final netlist; neither has been shown.
- ``runs/signoff.csv`` now holds run 21's figures (``--record``); the
  release run has not been made.
