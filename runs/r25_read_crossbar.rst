=====================================================================
Run 25: the read crossbar's first level by channel, to the ECO stage
=====================================================================

``make grt THREADS=8``, then ``make droute THREADS=8`` and ``make eco
THREADS=14``, in a clean clone of 5c9f2db, whose RTL is the mended RTL of run
24 with the bank read crossbar's first level built by channel
(``sbuf_read_select``; specification, section Bank read path). The flow and
constraints are those of run 24 (380960d). The run was stopped after the ECO stage,
before the ECO's detailed routes (``eco_route``).

Cause found
===========

Run 24's synthesized netlist and that of the RTL at 52c8245 have the same
read crossbar, 2,079 AO22 and 962 AO21 first-level gates, and its pairs
take banks from across the macro row: bank 4 with bank 5 315 times, 3 with
7 187 times, 0 with 6 107 times, and only 48 gates pair banks 0 and 1. A
gate that takes data from two banks at opposite ends of the row sits between
them, and so the first-level loads of all eight banks lay at the bottom of
the middle channels in both runs. The mapper's pairing is the same for both
netlists; what the mends changed is the rest of the placement, and the
global route of run 24 then detoured those nets. Built by channel, no
first-level gate takes data from two channels (bank 0 alone, banks 1 and 2,
3 and 4, 5 and 6, bank 7 alone): 1,920 AO22 and 1,280 AND2.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synth
     - 46 s
     - 98,778 cells without macros (run 24: 98,622)
   * - floorplan, pdn
     - a few seconds, 82 s
     - die 287.388 x 206.550 um (59,360 um2)
   * - place, scan
     - 1,191 s
     - clk_sb -21.0 ps at 29 endpoints after scan (run 24: -19.4 ps at 117)
   * - cts
     - about 16 minutes
     - setup -55.43 ps (run 24: -67.7); hold repair stopped after 822
       buffers (RSZ-0064, -32.2 ps left at the 5 ps margin, TNS -361.9 ps;
       run 24: 4,782 buffers, met)
   * - grt
     - 1,229 s (global routing alone 7:19)
     - no overflow after 12 of 40 extra iterations, 30.80% of the resources;
       setup -261.05 ps before and -44.35 ps after repairs at 144 endpoints,
       worst bank 6's write data register ``wdata_q[45]``; hold -74.16 ps
       (left to the routed stages, as in every run)
   * - droute (8 threads)
     - 2:39:50
     - 34,083 / 3,994 / 2,662 / 73 / 12 / 12 / 0 violations, peak 44.8 GB,
       1,192,748 um of wire and 1,331,991 vias
   * - repair, route, extract
     - 0 s, 14 s, 44 s
     - no violation to repair
   * - eco (14 threads)
     - about 6 minutes
     - see below

Global route against runs 24 and the RTL at 52c8245:

.. list-table::
   :header-rows: 1

   * - figure
     - RTL at 52c8245
     - run 24
     - run 25
   * - extra iterations
     - 12
     - 32
     - 12
   * - global routing runtime
     - 5:24
     - 25:35
     - 7:19
   * - total demand, usage
     - 2,101,866 (31.22%)
     - 2,259,652 (33.40%)
     - 2,083,806 (30.80%)
   * - demand on M4, M5, M6, M7
     - 414,649, 402,495, 382,537, 141,715
     - 458,507, 499,206, 344,447, 167,386
     - 417,431, 393,000, 371,094, 145,821
   * - wirelength
     - 1,459,290 um
     - 1,573,850 um
     - 1,450,999 um
   * - setup after the stage's repairs
     - -87.48 ps
     - -479.92 ps
     - -44.35 ps

ECO stage
=========

The stage's own lines::

   eco: routed worst setup slack -78.5 ps, hold slack -84.6 ps
   worst slack max -16.31
   eco: skew round 0, 2 failing setup endpoints, 2 clock buffers added, 0 held back, worst setup -5292.7 ps
   eco: 3 useful-skew clock buffers
   eco: 4125 hold buffers
   worst slack min -51.49
   eco: after the electrical rounds, 128 pins over slew and 0 over capacitance
   eco: 20 split buffers, 4 pins over slew and 0 over capacitance left
   worst slack max -5292.68
   eco: 10772 nets to route again

Run 22's routed design read -91.2 ps of setup and -51.9 ps of hold at the
same point. Sizing took setup to -16.31 ps. The -5,292.7 ps that the
useful-skew step then printed is not a path. It is the timer's stored worst
slack gone stale after the clock buffers were added through the database,
at ``u_ring.in_q[7]/D``, whose path from ring_in[7] (5 ns input delay,
arrival 5,292.7 ps) has 4,524.8 ps of slack. Timed again from scratch
(``sta::arrivals_invalid``) in the same state, the worst setup slack is
+0.08 ps, and the per-pin slacks that the hold loop reads are the same as
before. Since 7e5d04a the ECO stages time the design again before each such
figure. The stage run again with that change (4 threads) made the same
edits and prints::

   eco: skew round 0, 2 failing setup endpoints, 2 clock buffers added, 0 held back, worst setup -5.9 ps
   eco: skew round 1, 1 failing setup endpoints, 1 clock buffers added, 0 held back, worst setup 0.1 ps
   eco: 4125 hold buffers
   worst slack max 0.08
   worst slack min -51.49
   eco: 10772 nets to route again

72 hold pins stayed held back by setup, and 4 pins over the slew limit are
left to the last rounds.

Trial not taken: the first level fixed beside the read pins
===========================================================

The placement of run 25 leaves the first-level gates where run 24 had them
(the read nets' half-perimeter wirelength 72,250 um against 71,903 um at the
tree stage of run 24; every bank's loads at a mean x of 137 to 141 um, in
the macro row). A trial stood each first-level gate in the channel that its
banks' read pins face, in the row of its pins, fixed through global
placement and freed for repair and legalising
(``runs/r25_first_level_trial.patch`` on 5c9f2db, ``make grt THREADS=6``).
It cut that wirelength to 10,660 um and read clk_sb -17.0 ps after scan,
but setup -81.8 ps at 187 endpoints after the tree stage (hold met with
4,178 buffers), and its global route was still removing overflow at the
18th extra iteration when it was stopped, to keep memory for run 25's
detailed router (45 of 47 GB in use). With more routing and a worse tree
stage, it was not taken; a first try with placement regions for the same
cells stopped the global placer (GPL-0305, a negative target density in
each region).

Not done
========

The ECO's detailed routes, the last ECO rounds, the GDS and ``make
signoff``. The placed picture is ``runs/r25_placed.png`` (``make picture``
on the scan database).
