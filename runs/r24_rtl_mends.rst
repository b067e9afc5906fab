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

A comparison run of the RTL at 52c8245 through the same flow at the same
thread count (below) tells whether the RTL change or the placement at 8
threads moved the crossbar.

Not done
========

No detailed route, ECO, sign-off or own-script run of the present RTL: the
global route's timing is too far off to start the detailed router, and
those stages with sign-off took about seven hours in runs 22 and 23. The placed picture is
``runs/r24_placed.png`` (``make picture`` on the scan database).
