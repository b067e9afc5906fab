=====================================================================
Run 22: the release run
=====================================================================

``make signoff THREADS=14`` in a clone of main whose stage inputs are those
of the release commit. The clone was made at 73e8a57 and brought forward
twice while it ran, each time before the stage whose inputs changed: to
b790ba0 before the clock tree stage (leaf buffers at their registers'
centre) and to c6ee4e9 before the extraction stage (the ECO stage's
useful skew, slew and capacitance repair, and its path report). Synthesis,
floorplan, grid, placement and scan have the same inputs at all three
commits, and every later stage ran at its final inputs, so a clean clone of
c6ee4e9 computes the same hashes and, at 14 threads, the same databases.

Changes since run 20
====================

* Scan (db1d26e): no synchronizer's first stage ends a clock's run in a
  chain, since a lockup latch after it is a second load (the crossings check
  failed run 20 on chain 15).
* Clock tree (b790ba0): every leaf buffer of the trees is set at the centre
  of the registers it drives before legalizing. On run 21's route the
  leaf buffers of engine 3's window gates stood in a column at bank 7's
  east edge, where legalizing had put them from branch points inside the
  macros, up to 50 um from their registers; those leaf nets reached 221 ps
  of clock slew at TT (limit 60), 232 pins over. The stage moved 165 leaf
  buffers, up to 72.6 um; 16 of them stood inside a macro.
* ECO stage (dff8b50, c6ee4e9): useful skew for the setup endpoints that
  sizing leaves failing, and slew and capacitance repair after the hold
  rounds (``flow/eco_skew.tcl``, ``flow/eco_electrical.tcl``).

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time (THREADS=14)
   * - synth, floorplan, pdn
     - 54 s, 4 s, 88 s
   * - place, scan
     - 1,507 s, 91 s (slowed by trials beside it)
   * - cts
     - 958 s
   * - grt
     - 1,168 s
   * - droute (the router's own schedule, 7 passes)
     - 5,450 s
   * - repair, route
     - 0 s, 14 s
   * - extract, eco, eco_route, finish
     - 48 s, 212 s, 4,804 s, 36 s

Up to the scan stage the figures repeat run 20's (97,796 synthesized cells,
placed clk_sb setup -21.0 ps). The tree stage moved 165 leaf buffers, up to
72.6 um (16 stood inside a macro); the latest clk_sb leaf net before padding
fell from 372.3 to 366.7 ps at SS and the padding from 1,120 to 983 buffers;
setup after the stage's repairs -44.02 ps (run 20: -52.20), 5,094 hold
buffers (4,925). After the global route's repairs setup read -87.48 ps on
global-route parasitics, against -42.26 in run 20.

The detailed router's own lines::

   [INFO DRT-0199]   Number of violations = 34435.
   [INFO DRT-0267] cpu time = 04:40:52, elapsed time = 00:21:35, memory = 39999.66 (MB), peak = 43802.74 (MB)
   [INFO DRT-0199]   Number of violations = 3876.
   [INFO DRT-0267] cpu time = 06:32:08, elapsed time = 00:29:50, memory = 43091.68 (MB), peak = 47696.14 (MB)
   [INFO DRT-0199]   Number of violations = 2615.
   [INFO DRT-0267] cpu time = 04:11:33, elapsed time = 00:19:06, memory = 41151.84 (MB), peak = 47696.14 (MB)
   [INFO DRT-0199]   Number of violations = 59.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 18:23:11, elapsed time = 01:26:18, memory = 41154.57 (MB), peak = 47696.14 (MB)

ECO stage
=========

::

   eco: routed worst setup slack -91.2 ps, hold slack -51.9 ps
   worst slack max -65.14
   eco: skew round 0, 7 failing setup endpoints, 0 clock buffers added, 7 held back, worst setup -65.1 ps
   eco: 3518 hold buffers
   worst slack min -3.01
   eco: electrical round 0, 112 pins over slew and 0 over capacitance before, 70 drivers sized up, 24 left
   eco: after the electrical rounds, 86 pins over slew and 0 over capacitance
   eco: 32 split buffers, 14 pins over slew and 0 over capacitance left
   eco: 8792 nets to route again

The two worst routed setup endpoints were scan_out[2] and scan_out[14]
(-91.2 ps), which only the flow's constraints time; the worst functional
ones were bank data into the spill engine's write data (-90.9 ps) and into
the engines' window words (-73.2 ps). Sizing left 7 endpoints failing, and
the useful-skew step held back all 7 (its reserves or a port). 10 hold
pins stayed held back by setup and 11 failing hold endpoints were ports.
The ECO router, on the kept wires with 93 more nets taken off at pins where
it would stop: 16,568 / 2,764 / 2,528 / 31 / 11 / 11 / 0 violations, peak
47.8 GB.

Sign-off
========

``make signoff`` started 09:01 and ended 11:16. The command's verdict::

   SIGNOFF FAIL sbuf (not signed off): 22 passed; failed: gatesim, crossings; open: ir, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

gatesim (24 of 24 runs) and crossings fail only on their pending rows,
which nothing fails under any more; both rows are removed with this record.

.. list-table::
   :header-rows: 1

   * - item
     - run 21
     - run 22
   * - setup, SS func
     - -19.0 ps, 6 endpoints
     - -9.8 ps, 37 endpoints, 212.4 ps in all (g_engine[3] s1_zeros[0] to out0[31])
   * - hold, FF func and shift
     - -2.8 ps, 4 endpoints
     - -2.8 ps, 6 endpoints, 9.6 ps in all (packer 3's queue into bank 2's write data)
   * - clock slew, TT (limit 60 ps)
     - 221.45 ps, 232 of 19,307 pins
     - 99.5 ps, 16 pins (engine 3's window)
   * - signal slew, SS (limit 320 ps)
     - 236 pins, worst 473.8 ps
     - 28 pins, worst 347.5 ps (_124848_/A); 1 pin at TT and FF (_099253_/A2)
   * - capacitance
     - 1 pin, 23.49 fF
     - none
   * - IR drop, VSS / VDD
     - 3.15% / 2.50%
     - 3.147% / passes (the figure is printed only with -v)
   * - crossings, gatesim
     - crossings failed (chain 15)
     - both pass
   * - power at TT
     - 122.55 mW
     - 122.37 mW

The project's scripts in the same run: flow PASS, timing targets FAIL,
views PASS (14 views, 1,226 signal pins alike in the LEF, the netlist and
6 Liberty files), scan shift PASS (16 chains, 19,294 flops, 3 lockup
latches), four-state PASS (20,624 checks). The hold report
(``r22_hold_report.txt``) agrees with the command: func and shift at FF
-2.8 ps, 6 endpoints, 9.6 ps in all; setup -9.8 ps at SS. Hold cells 8,612,
627.8 um2, 3.70% of standard-cell area; SLVT 5.33%.

Clock insertion (``r22_clock_insertion.txt``), register pins at SS:

.. list-table::
   :header-rows: 1

   * - clock
     - least
     - mean
     - most
     - skew
   * - clk_sb
     - 285.1
     - 334.7
     - 434.5 (limit 350)
     - 149.5 (limit 80)
   * - clk_rec
     - 315.6
     - 337.1
     - 381.4
     - 65.8
   * - clk_ed
     - 246.5
     - 272.8
     - 288.7
     - 42.2
   * - clk_ring
     - 177.2
     - 193.8
     - 200.9
     - 23.7

clk_sb and clk_rec means are 2.3 ps apart (limit 40). clk_sb skew is 131.7
ps at TT and 130.2 ps at FF.

Diagnosis
=========

The leaf buffers at their registers' centre took the clock slew misses from
232 pins to 16 and the signal slew misses from 236 to 28, and with the ECO
stage's sizing and splitting removed the capacitance miss. It also took the
late leaf wires off engine 3's windows, whose registers had captured the
bank reads late: the routed setup into the windows and the spill engine's
write data read worse before the ECO stage (-91.2 ps against -69.8), so
those paths from the bank reads are long in their own right, as run 12's
record found. clk_sb's insertion delay and skew grew (434.5 and 149.5 ps
against 408.5 and 116.6): the padding still lifts the 306 depth-1 leaves to
the latest leaf, and the latest leaves now come later. Not changed in this
run: the grid (VSS 3.147%), the tree's top level, the bank-read paths.

Release verdict
===============

``signoff run signoff/sbuf.toml --release -j 10`` on the same results, in
the clone at c6ee4e9 (whose pending rows still held crossings and gatesim),
with ``--out`` of its own, ran 11:47 to 12:10::

   SIGNOFF FAIL sbuf (not signed off): 22 passed; failed: gatesim, crossings, ir, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Under the release bars the open items count as failures. gatesim and
crossings failed on their stale pending rows only, as in the plain run. The
lock check is not applicable in that clone, since it has no locked limits
beside it; CI compares the lock on every landing.
