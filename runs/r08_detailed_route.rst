======================================================
Run 08: bounded scan crossings and the detailed route
======================================================

This run took the frozen RTL (416206c) from run 07's scan-stitched
placement through a new clock tree, the global-route stage and into
detailed routing, with the flow constraints of 992c1b2. Synthesis to scan
were kept from run 07, because their inputs differ only in the new bounds
between clk_rec, clk_ed and clk_ring, and those bounds constrain no path
before the scan chains exist. Detailed routing did not finish in the
session, so the ECO stage, fill, the GDS and the whole sign-off run were not
reached.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - time
     - result
   * - clock tree
     - 8
     - 42 minutes
     - 31,498 um2, 56%, worst hold +3.05 ps on placement parasitics
   * - global route
     - 8
     - 1,892 s
     - overflow 0, 24.34% of the resources, setup -28.7 ps, hold -71.8 ps
   * - detailed route
     - 8
     - 95 minutes for the first pass, stopped in the second
     - 46,979 violations after the first pass, peak memory 41.0 GB
   * - detailed route, trial
     - 12
     - 8 minutes for pin access, 60 for the first pass, stopped in the second
     - 46,979 violations after the first pass, peak memory 42.2 GB

Scan crossings
==============

The scan chains pass from clk_rec to clk_ed and from clk_ed to clk_ring
through lockup latches. These clocks share no functional path, and without a
bound the paths were timed against the nearest unrelated edges (312.5 ps
from a clk_rec fall to a clk_ed rise), which gave run 07's worst setup path
after global routing (-169.2 ps). Both the flow constraints and ``func`` now
bound them to one clk_sb period, like the functional crossings, and ``func``
drops their hold check. The early sign-off run on the placed database then
passes::

   PASS  exceptions   3 of 3 items passed, 254 s
   PASS  constrained  19 of 19 items passed, 254 s
   PASS  sdc          23 of 23 items passed, 256 s

A first version bounded all six pairs, and the early run failed
``exceptions``, because no path joins the other four (8 of 28 exceptions
matched nothing). ``func`` keeps the two pairs that the chains use, and the
flow keeps all six, where an unmatched bound changes nothing.

Function checks
===============

With the idle-SRAM checks in the bench (specification, Idle SRAMs), the
sign-off command's function checks on f3a28ce catch both SRAM-enable
mutants, and the draw passes::

   PASS  coverage     3 of 3 items passed, 147 s
   PASS  bench        18 of 18 items passed, 148 s
   PASS  mutants      2 of 2 items passed, 1233 s
   figures: lines_percent 99.78, branches_percent 99.24, mutants_percent 90.0, control_mutants_percent 80.0

The survivors are the three that the design review argues equivalent, and
control mutants 93, 99, 106 and 108. A separate run of the same bench
passes the gate-level runs on run 08's synthesized netlist (12 of 13 items,
the thirteenth needs the final netlist).

Clock tree
==========

The tree came out as in run 07, leaf net for leaf net (clk_sb leaf nets
241.6 to 412.5 ps at SS before padding, 371.8 to 412.5 ps after, mean late
arrival 389.5 ps, clk_rec matched at its root with six buffers). Setup
repair after the tree found 761 failing endpoints and left -104.2 ps at
``scan_out[14]``, a flow-only bound from the chain's last flip-flop to the
port, with TNS -3,165 ps. Hold repair found 6,420 endpoints and inserted
10,766 buffers (2.6% more area) to reach +3.05 ps on placement parasitics.

The scan-shift simulation now compiles on the tree's netlist and passes on
the global-route database (``make scan-shift``, 3 minutes 51 s), once its
latch models cover the DLLx2 and DLLx3 that setup repair sized two lockup
latches to::

   scan shift: chain 13 PASS, 1206 flops, 2 lockup latches, not inverting, 1270 bits
   scan shift: chain 15 PASS, 1205 flops, 1 lockup latches, inverting, 1270 bits
   scan shift: PASS, 19294 flops and 3 lockup latches in 16 chains

Global route
============

The route had no overflow after the extra iterations::

   M2             1014652        377641           37.22%             0 /  0 /  0
   M3             1384929        535069           38.64%             0 /  0 /  0
   M4             1165965        306216           26.26%             0 /  0 /  0
   M5             1446960        274962           19.00%             0 /  0 /  0
   M6             1409544        318025           22.56%             0 /  0 /  0
   M7             1412781         95235            6.74%             0 /  0 /  0
   Total          7834831       1907148           24.34%             0 /  0 /  0

On the global routes setup was -150.7 ps and hold -71.9 ps. Slew and
capacitance repair inserted 565 buffers in 274 nets, and setup repair took
the worst path from -150.7 to -28.7 ps (TNS -464.6 ps), against -169.2 ps
in run 07. The design then had 106,586 cells.

A separate session on the stage's database, routed again with three
threads, gave setup -63.2 ps and hold -80.0 ps at FF. The setup misses are
the window words of one unpack engine (``g_engine[1]``, -63.2 ps) and the
clock-gate enables of the allocator's link table (-30.2 ps). Hold misses 546
endpoints at FF (390 on clk_sb, 156 on clk_rec) and 18 at SS, and 286 of the
clk_sb ones are SI pins. The worst one ends on a flip-flop whose clock pin
sees 300 ps of slew and 99.9 ps of wire delay from its leaf buffer, although
that leaf net's 40 sinks lie within 33 x 16 um::

   40   55.8   16.5   19.1  280.8 ^ clock_balance12734/Y (BUFx12_ASAP7_75t_SL)
              300.4   99.9  380.7 ^ u_banks.g_bank[7].u_bank.wdata_q[28]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

Of that net's 144 route guides, 122 lie on M1 to M3, below the clock layers
that the flow sets (M4 to M7), and 841 of the 3,539 clock nets have guides
only below M4. The cause is to be found in the global router's layer choice
for clock nets. This was not followed further in the session.

Two short trials on the stage's database timed the ECO stage's hold repair,
with no parasitics estimated (EST-0027, wire-load timing): 3,118 endpoints
below -95.2 ps. With ``global_route -start_incremental`` open, the resizer
inserted 101 buffers in 79 s, and without it 172 in 65 s. The worst endpoint
(an SI pin in the allocator's link table, -71.1 ps) did not move in either
(RSZ-0064).

Detailed route
==============

The first pass took 95 minutes on 8 threads and ended with 46,979
violations, two thirds of them on M2::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0      0   2907      0    473      0    247      0     24
   Metal Spacing      131      0   1144      0   2607      0    719      0    276
   Recheck             16      0   6292      0   4282      0   1156      0    309
   Short                0      2   3763    109    937     43    546     44    368
   eolKeepOut           0      0  16128      0   1638      0   1254      0    162
   [INFO DRT-0267] cpu time = 12:18:22, elapsed time = 01:35:06, memory = 38986.23 (MB), peak = 41001.25 (MB)

The routed wire was 1,101 mm (M2 190 mm, M3 323, M4 202, M5 149, M6 182,
M7 55) with 1.35 million vias. The second pass reached 10% after 15
minutes, so a full route would have taken several more hours, and it was
stopped.

A trial with ``ROUTE_PASSES=1`` on 12 threads was then meant to reach a
dirty GDS and the whole sign-off run. Pin access took 8 minutes and the
first pass 60 minutes, with the same 46,979 violations as on 8 threads.
The router counts passes from 0, so the trial went on into a second pass,
which reached 10% after 10 minutes, and it was stopped there. The GDS and
the sign-off run were therefore not reached in this run.

Layer trial
===========

A global route of the tree's database with more capacity held back on the
lower layers (M2 0.55, M3 0.45, M4 0.3, M5 and M6 0.15, M7 0.1, against
0.3, 0.3, 0.2 and 0.1) also ended without overflow, in 13 minutes on one
thread. It moved wire off M2 and M3 for 3% more wire in total:

.. list-table::
   :header-rows: 1

   * - layer
     - demand, run 08
     - demand, trial
   * - M2
     - 377,641
     - 267,736
   * - M3
     - 535,069
     - 451,752
   * - M4
     - 306,216
     - 367,526
   * - M5
     - 274,962
     - 359,311
   * - M6
     - 318,025
     - 370,390
   * - M7
     - 95,235
     - 159,249

Whether that lowers the detailed router's M2 violations was not measured.
The global-route stage takes these figures from the next run on.

What is open
============

- Detailed routing at this size takes longer than a session allows at 8
  threads. The next run gives the router every core, and moves wire off M2
  and M3, where the global route loads 37% and 39% and the detailed router
  finds two thirds of its violations, while M7 carries 6.7%. The
  global-route stage is where to judge that change.
- The ECO stage, fill, the GDS and the whole sign-off run.
- Hold on clock leaf nets routed below the clock layers, and the hold
  repair's speed on the routed design.
- The clk_sb insertion delay (leaf nets up to 412.5 ps at SS in the tree
  stage's estimate, against 350) and the clk_sb to clk_rec match.
