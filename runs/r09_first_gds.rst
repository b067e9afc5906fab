=============================================
Run 09: first GDS and whole sign-off run
=============================================

This run took run 08's clock-tree database through a new global route,
one pass of the detailed router, fill and the GDS, and then through the
whole sign-off run in both modes at every corner. The global route held
back more of M2 to M4 (0623382). Detailed routing was stopped after its
first pass (``ROUTE_PASSES=0``) and the ECO stage was skipped (``ECO=0``),
so that the GDS and the sign-off run fit in one session. The layout is
therefore dirty, and every figure below is of that layout. The flow ran at
f6706a4 on the frozen RTL (416206c), with 14 threads from the global route
on.

.. image:: r09_routed.png
   :width: 600

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - global route
     - 2,205 s
     - overflow 0, 29.30% of the resources, setup -45.0 ps, TNS -1,111.6 ps, hold -67.9 ps
   * - detailed route, one pass
     - 4,533 s (61 minutes for the pass)
     - 38,083 violations, peak memory 42.9 GB, 0 antenna violations
   * - finish and GDS
     - 93 s
     - 157,889 fill and decap cells, 2 empty cells (the SRAM abstracts)
   * - sign-off run, 8 cores
     - 78 minutes
     - SIGNOFF FAIL, see below

The finish stage stopped at its first attempt, because the stream script
took the DEF's name in a variable called ``def``, which is a Python keyword
(fixed in f6706a4).

Global and detailed route
=========================

The held-back capacity moved wire from M2 to the upper layers and cut the
first pass's violations by 19%, against run 08::

   M2              605528        267736           44.22%             0 /  0 /  0
   M3             1024327        451752           44.10%             0 /  0 /  0
   M4             1032565        367526           35.59%             0 /  0 /  0
   M5             1435738        359311           25.03%             0 /  0 /  0
   M6             1232820        370390           30.04%             0 /  0 /  0
   M7             1412781        159249           11.27%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - run 09
   * - setup after global-route repair
     - -28.7 ps
     - -45.0 ps
   * - violations after the first pass
     - 46,979
     - 38,083
   * - of them on M2
     - 30,234
     - 23,501
   * - first pass
     - 60 minutes on 12 threads
     - 61 minutes on 14 threads

End-of-line keep-outs on M2 remain the largest group (12,786). The sign-off
command's own check of the routed database counts 24,051 violations, 2,890
of them shorts, and many of those on M3 to M7 lie against the supply
straps (x = 83.7, 99.8, 175.5 and 191.6 um).

Sign-off run
============

The whole run reported every check in both modes at every corner::

   SIGNOFF FAIL sbuf (not signed off): 10 passed; failed: gatesim, equiv, crossings, placement,
   macros, grid, antenna, power, corners, parasitics, record; open: rtl, structure, routing, ir,
   drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Every failed check failed only on its ``signoff/pending`` row, which asked
to remove a row under which nothing failed any more. They pass on this
layout: the gate-level bench on the final netlist (12 runs from four start
states), equivalence of the final and the synthesized netlists (19,306
registers), crossings, placement, macros, grid, power (117 mW at TT on the
workload), corners and parasitics. ``record`` wrote ``runs/signoff.csv``.

The open checks:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - rtl
     - 548 registers differ, 219 undecided
     - s1_kind recoded by synthesis under its old name, see below
   * - structure
     - 32 constant outputs
     - the low address bits and AxLEN of the AXI bursts, now listed (5af04dd), and the check passes
   * - routing
     - 24,051 violations
     - one pass of the detailed router
   * - drc
     - 749 errors in 18 rules
     - one pass of the detailed router
   * - lvs
     - 1,496 shorts
     - one pass of the detailed router
   * - ir
     - VDD 3.12%, VSS 5.49%
     - worst at the south edge, with 24 VSS feed points against 40 for VDD
   * - slack
     - setup -65.0 ps (SS), hold -90.1 ps (FF)
     - no ECO stage, and the detours of a dirty route
   * - clocks
     - slew 242.3 ps at TT
     - a leaf net of bank 3 routed on M2 and M3
   * - electrical
     - slew 780 ps at 592 pins, 32 ports unbuffered
     - the dirty route, and no port buffers in the flow (placement buffers the inputs from ecc0948)

Worst paths by mode and corner, from the run::

   setup/func/SS   -65.0 ps  u_banks.read_hot_2[6] to g_engine[0].u_engine.g_window[0].word[95]
   setup/func/TT   143.5 ps  axi_wready to u_spill.read_credit
   setup/func/FF   209.5 ps  axi_wready to u_spill.read_credit
   hold/func/SS    -46.6 ps  u_banks.g_bank[3].u_bank.wdata_q[42] to wdata_q[41]/SI, 52 endpoints
   hold/func/TT    -75.0 ps  the same, 168 endpoints
   hold/func/FF    -90.1 ps  the same, 1,230 endpoints
   hold/shift/FF   -90.1 ps  the same, 1,371 endpoints; output hold -4.8 ps at scan_out[15]
   setup/shift/SS  4196.4 ps

The ``rtl`` check compares the final netlist with the RTL register by
register. It finds the element-queue registers of the unpack engines
different in bits 0 to 33 (the element's data and the low tag bits), and
``s1_kind[0]``, while ``equiv`` proves the final netlist equal to the
synthesized one. Yosys's FSM pass had recoded the engine's 2-bit
``s1_kind`` one-hot and dropped the unused LEVEL bit, which left two
flip-flops under the old name and width whose bit 0 now means MODE. The
check pairs registers by name, so it started both designs from states that
do not correspond. A module-level proof with the one-hot bits paired to
their meaning (Yosys ``equiv_induct``) showed the engine equivalent, and a
co-simulation of the RTL engine against its synthesized module from reset
found no mismatch in 200,000 random cycles (83,022 elements), where a copy
with the check's reading of ``s1_kind[0]`` mismatched in 197,246. No RTL
change is needed. From ecc0948 synthesis keeps ``s1_kind`` out of FSM
recoding, which gives 92,926 cells against 93,217. That netlist has not been
laid out or checked yet.

Own scripts
===========

On the final database (``make scan-shift``, ``make four-state`` and
``scripts/timing_targets.sh`` with the run's parasitics):

::

   scan shift: PASS, 19294 flops and 3 lockup latches in 16 chains
   four state: PASS
   clock_tree: clk_sb    register  15987    341.0    371.1    470.2    129.2
   clock_tree: clk_rec   register    402    362.9    384.5    412.4     49.5
   clock_tree: clk_ed    register   2815    251.5    282.4    314.0     62.5
   clock_tree: PASS mean insertion clk_sb against clk_rec       13.5 ps (limit 40)
   cell_mix: PASS hold-cell area     4.71 % (limit 10 %)
   cell_mix: PASS SLVT share         4.42 % (limit 32 %)
   hold_report: func  FF hold worst    -90.1 ps, total   -10279.8 ps, 1230 endpoints below zero

Insertion delay (clk_sb 470.2 ps, clk_rec 412.4 ps at SS, limit 350) and
clk_sb skew (129.2 ps at SS, limit 80) miss. The latest clk_sb sinks sit on
the same leaf net of bank 3 as in run 08, whose route runs below the clock
layers. The clk_sb to clk_rec match (13.5 ps) now meets its limit.

ECO stage
=========

The ECO stage ran for the first time on this routed database
(``ECO_PASSES=0``). Extraction gave the same worst slacks as the sign-off
run (setup -65.0 ps, hold -90.1 ps), and setup repair then stopped on its
first move::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place10710/Y' and net
   'net10710' at grid (142785, 113145): found route to 1 pins, expected 15

A second try with a fresh global route before the repair stopped the same
way, and that change was reverted. In the routed database five of the
net's 16 cells, its driver among them, stand in global-routing cells that
none of its 30 guides covers, so the guides that the global-route stage
saved do not match the net as it was routed. Whether the stage saves its guides before
its last incremental repair, and whether the fresh global route kept the
old guides of nets that already had wires, was not found out. The
stage's repair on the routes is therefore open, and ``make signoff``, which
runs it, stops there on this database.

A trial outside the flow ran one more detailed-routing pass on the routed
database, to see whether the router goes on from the wires it finds, so
that a route could be split over several sessions. It did not: pin access
(10 minutes) and track assignment ran again, and the pass reached 10% after
8 minutes 45 s against 3 minutes 16 s in the stage's own first pass. It was
stopped there.

Not run
=======

The detailed router's later passes, and with them hold repair on the
routes, were not run.
