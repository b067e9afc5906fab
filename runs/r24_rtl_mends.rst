=====================================================================
Run 24: the mended RTL to global route
=====================================================================

``make grt THREADS=8`` in a clean clone of 380960d, the first layout of the
RTL after the five mends of 7bc0619 to 29c0899 (ring node release, row
index arbitration, fill-buffer priority, ingress and reset handling). The
run was stopped twice before it: its first placement at 29c0899 read
-4.6 ns at ring_out, which the flow's constraints timed from test_mode and
rst_ring_n through the ring reset's test_mode bypass, and 29c0899 and
380960d drop those two paths from the flow's constraints. The run stops at
global route, since its setup there is far from met.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time (THREADS=8)
     - result
   * - synth
     - about 1 minute
     - 98,622 cells without macros (run 22: 97,796)
   * - floorplan, pdn
     - a few seconds, 83 s
     - die 287.280 x 206.550 um (59,338 um2), utilization 49.7% before scan
   * - place, scan
     - 1,410 s, 80 s
     - clk_sb -19.4 ps at 117 endpoints after scan (run 22: -21.0 ps);
       19,561 flops in 16 chains, 3 lockup latches
   * - cts
     - 938 s
     - means 343.8 ps (clk_sb) and 346.8 ps (clk_rec) at SS; setup -67.7 ps
       (run 22: -44.0), 4,782 hold buffers (run 22: 5,094)
   * - grt
     - 2,872 s (global routing alone 25:35)
     - no overflow after 32 of 40 extra iterations, 33.40% of the
       resources; setup -479.9 ps at 1,258 endpoints (run 22: -87.5 ps)

The global router's own lines::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 32/40
   Total          6765914       2259652           33.40%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:25:35
   worst slack max -803.30

and its repair::

   final |      44 |    1735 |       43 |      0 |    28 |    +0.0% | -479.915 |   -10698.7 |   -84303.4 |   1258 | g_engine\[1\].u_engine.g_window\[0\].word\[60\]$_DFF_

Cause
=====

Every one of the 1,188 worst failing paths starts at a bank macro's
``rd_out`` pin. On the worst, bank 0's ``rd_out[60]`` drives five loads of
the read crossbar 125 to 155 um east of the pin, which faces the die's west
edge. The same net, timed on the same placement:

.. list-table::
   :header-rows: 1

   * - parasitics
     - net capacitance
     - wire delay to the first load
     - slack at the window word
   * - placement estimate, after the tree stage
     - 31.9 fF
     - 93.3 ps
     - +244.8 ps
   * - global route
     - 117.3 fF
     - 878.9 ps
     - -479.9 ps

Its global route has 251 guide boxes on M1 to M7. The first-level loads of
all eight banks' read data (5,120 pins) lie inside the macro row, at the
bottom of the channels between banks 3 and 4, banks 4 and 5 and banks 5 and
6 (x of 100 to 120, 140 to 150 and 170 to 185 um, y below 60 um, the row
ending at 86.2 um). All 1,024 read nets therefore run into those channels,
and the router detoured them to remove overflow. Run 22's record has the
same class as its worst functional paths after routing (bank data into the
engines' window words, -73.2 ps), so the class is known, but run 22's
placement of the crossbar was not recorded and its database is gone.

Comparison with the RTL at 52c8245
==================================

The same flow (d24145e) with ``rtl/`` taken from 52c8245, in a clone of its
own at 8 threads, repeats run 22 at every stage that both reached: 97,796
cells, die 286.632 x 206.010 um, clk_sb -21.0 ps at 10 endpoints after scan,
tree setup -44.02 ps with 5,094 hold buffers, and -87.48 ps after the global
route's repairs. The thread count therefore does not explain run 24, and the
crossbar sits in the same channels there (its first-level loads' mean at
x 134 to 138 um and y 22 to 23 um, against 137 to 142 and 23 to 25 in run
24), so its place alone does not either. The global route does differ:

.. list-table::
   :header-rows: 1

   * - figure
     - RTL at 52c8245
     - run 24
   * - extra iterations to remove overflow
     - 12
     - 32
   * - global routing runtime
     - 5:24
     - 25:35
   * - total demand, usage
     - 2,101,866 (31.22%)
     - 2,259,652 (33.40%)
   * - demand on M4, M5, M6, M7
     - 414,649, 402,495, 382,537, 141,715
     - 458,507, 499,206, 344,447, 167,386
   * - wirelength
     - 1,459,290 um
     - 1,573,850 um
   * - worst setup before, after the stage's repairs
     - -310.90, -87.48 ps
     - -803.30, -479.92 ps

The mended RTL asks for 7.5% more routing and 24% more on M5, and the
router's longer overflow removal detours the bank read nets. Which mend
adds the demand is not yet known. The next step is to find it before
another layout run: global-route trials of the present RTL with one mend's
units reverted at a time, judged on demand and extra iterations, and a
demand map of both routes over the placement.

Not done
========

No detailed route, ECO, sign-off or own-script run of the present RTL: the
global route's timing is too far off to start the detailed router, and
those stages with sign-off took about seven hours in runs 22 and 23. The placed picture is
``runs/r24_placed.png`` (``make picture`` on the scan database).
