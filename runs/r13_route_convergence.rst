====================================================
Run 13: the detailed router run to convergence
====================================================

This run took run 12's global route (commit 2f8eb4d, the frozen RTL
416206c) through the route stage with its full pass count, to learn how the
passes after the first converge, and read the first pass's violations by
rule, layer and location before any change. The build folder of run 12 was
copied into a clean clone of 2f8eb4d, so every stage up to the global route
was kept by its content hash, and the run was started with::

   MALLOC_MMAP_THRESHOLD_=262144 make finish THREADS=14 ROUTE_PASSES=64 \
     ECO_PASSES=64 ECO_REROUTE=touched

alone on the machine apart from single-thread report sessions. The
allocator setting was a trial on the router's memory (see Memory). The
locked limits of the specification were copied into the clone's
``signoff/``, since they gained the outline goal after 2f8eb4d.

First pass by rule, layer and location
======================================

The first pass is the same as run 12's (38,807 violations, the same table
by layer), since the router repeats exactly at a fixed thread count. Its
report holds 31,009 markers. ``scripts/drc_map.tcl`` and
``scripts/drc_map.py`` draw them over the standard-cell density in 10 um
bins and the M5 straps (red M1 and M2, orange V2 to M4, purple above).

.. image:: r13_first_pass_markers.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - layers
     - markers
     - at an M5 strap (within 0.15 um)
     - in the macro row's channels
   * - M1, V1, M2
     - 18,531 (60%)
     - 2,377 (12.8%)
     - 3,892 (21.0%)
   * - V2 to M4
     - 10,237 (33%)
     - 3,573 (34.9%)
     - 1,606 (15.7%)
   * - V4 to M7
     - 2,241 (7%)
     - 791 (35.3%)
     - 928 (41.4%)

The straps and the 0.15 um beside them cover 15.3% of the die's width, so
the markers on V2 to M4 lie 2.3 times as densely at the straps as elsewhere,
about 2,000 markers more than an even spread. These are the M2-to-M5 via
stacks that every M2 rail gets under each strap. The M2 markers are not
concentrated there. By cell density, every 10 um bin from a density of 0.25
to 0.85 holds 53 to 79 M2 markers, so the M2 markers follow the cells
rather than the dense clusters: lowering the placement density would spread
them, not remove them. The macro row's channels, which hold the SRAM input
registers and their hold buffers, have 21% of the M2 markers and 41% of
those on the upper layers, where the bank buses meet the macro pins.

Candidates from the earlier records, each with its figure:

- Dense clusters beside empty corners: dismissed as the cause of the M2
  markers by the density table above.
- The strap count: the kit's own grid uses the same 5.4 um pitch of M5
  straps, so the pattern is not twice the kit's count. The via stacks under
  the straps do draw a third of the V2 to M4 markers.
- Hold cells: 13,017 cells, of which 7,878 serve scan SI hops (see Hold by
  class in the report of scripts/cell_mix.tcl on run 12); the scan
  restitching below removes most of that class.

Passes
======

.. list-table::
   :header-rows: 1

   * - pass
     - time
     - violations after it
     - memory at its end, peak
   * - 0
     - 58.3 minutes
     - 38,807
     - 38.6 GB, 42.5 GB
   * - 1
     - 80.5 minutes
     - 5,884
     - 39.6 GB, 44.9 GB
   * - 2
     - 55.6 minutes
     - 4,486
     - 37.9 GB, 44.9 GB
   * - 3
     - stopped 4 minutes in, at 10% (41.4 GB)
     -
     -

By rule and layer after the second and third passes (the router's own
tables; Recheck marks regions that it had not yet checked again):

.. list-table::
   :header-rows: 1

   * - after pass
     - M2 end-of-line keep-out
     - M2 end-of-line spacing
     - M2 shorts
     - M3 spacing
     - V3 and V4 cut spacing
     - other
   * - 0
     - 13,161
     - 1,926
     - 1,831
     - 1,719
     - 899
     - 19,271 (12,388 Recheck)
   * - 1
     - 2,181
     - 434
     - 198
     - 727
     - 238
     - 2,106 (816 Recheck)
   * - 2
     - 1,722
     - 353
     - 165
     - 550
     - 173
     - 1,523 (623 Recheck)

The router converges: the second pass removed 85% of the first pass's
violations and the third 24% of what was left. The two passes after the
first each took about as long as it, and the fourth had done a tenth of its
work in 4 minutes. It was stopped there, 3 h 26 min after
the route stage began, so that the rebuild with this run's changes (run 14)
could reach the global route in the time left. The end of convergence,
the antenna rounds, the ECO stage with ``ECO_REROUTE=touched`` on the clean
base and a sign-off run on it were therefore not reached. How many more
passes a clean route needs was not measured. With three passes at 58 to 81
minutes already behind it, the route stage takes more than four hours on 14
threads.

Pin access took 8 minutes at 2.3 GB, the guides 2.6 GB, track assignment
54 seconds at 4.2 GB and data preparation 4.5 GB, so the passes hold the
other 35 to 40 GB. The first pass's memory rose with its progress (14.4 GB
at 10%, 27.5 GB at 40%, 38.5 GB at 80%).

Memory
======

The router's memory does not follow the thread count: run 08 peaked at 41.0
and 42.2 GB on 8 threads, runs 09 to 12 at 42.0 to 43.0 GB on 12 and 14. Two
allocator settings were tried on this database to see whether the growth was
memory that the allocator keeps after the workers free it. With
``MALLOC_ARENA_MAX=2`` pin access had done 10,000 of its 64,353 groups after
12.5 minutes, against all of them in 8 minutes, so the trial was stopped.
With ``MALLOC_MMAP_THRESHOLD_=262144``, which returns large blocks at once,
the first pass read 14.4 GB at 10% (run 12: 14.5 GB) and 27.5 GB at 40%
(30.3 GB), and peaked at 42.5 GB (42.4 GB). The memory is therefore held
data, not the allocator's, and its cause inside the router was not found. A
16 GB swap file was added to the machine during pass 1, when the router and
two report sessions left 0.5 GB free. It is not part of the flow.

Clock tree trials
=================

``scripts/tree_trial.tcl`` builds the trees on run 12's scan-stitched
placement without padding or repair and reports the register arrivals at
SS with M5 wire estimates (M3 estimates in brackets), one thread each.

.. list-table::
   :header-rows: 1

   * - trial
     - clk_sb registers, min, mean, 95th percentile, max (ps)
     - clock slew at the registers, 95th percentile and max (ps)
   * - flow options of run 12: leaf clusters of 40 within 60 um, a buffer every 100 um
     - 256.7, 302.4, 353.8, 384.1 [458.9]
     - 41.5, 77.5
   * - with -balance_levels
     - the same to the tenth of a picosecond
     - the same
   * - leaf clusters of 20 within 30 um
     - 252.2, 306.4, 354.0, 384.1 [458.9]
     - 25.5, 77.5
   * - and a buffer every 50 um (now the flow's)
     - 272.4, 312.4, 343.6, 369.3 [437.7]
     - 25.7, 77.5
   * - and clock-gate clusters of 6 within 30 um
     - 271.5, 319.0, 365.8, 403.0 [479.1]
     - 25.7, 77.5
   * - clusters of 20, a buffer every 50 um, two static tree levels
     - 275.2, 324.1, 365.6, 390.9 [479.9]
     - 28.1, 105.2

The latest register sits behind a clock gate (the stage table is in the
specification, section Insertion delay and skew). Two wire-bound stages
take 155 ps of its 369.3 ps: the wire from the root buffer up the gap to
the top of the clock gates' tree (65.7 ps) and a branch buffer that drives
16 leaf buffers over 89 fF (39.9 ps, then 89.3 ps to the leaf buffer's
output). The builder puts the clock gates in a tree of their own, and no
option tried gave that tree short branches. In run 12's padded tree the
latest register was an ungated one, behind three BUFx12 (63 ps) that the
padding put at the top of the register tree to meet the gated branches.
The clock slew of 77.5 ps stays at one gated leaf net in every trial.

Scan chains along the tree
==========================

With the tree built, ``flow/scan_restitch.tcl`` orders each chain's flops
between lockup latches leaf net by leaf net, keeping the chain's lengths,
latches and ends. Timed at FF with placement parasitics before repair:

.. list-table::
   :header-rows: 1

   * - chains
     - SI hops between leaf nets
     - SI pins under the 5 ps margin
     - failing, total
     - worst
   * - as stitched after placement
     - 14,052
     - 4,073
     - 1,720, -19,833.3 ps
     - -78.8 ps
   * - stitched again along the leaf nets
     - 2,654
     - 756
     - 342, -3,853.5 ps
     - -66.7 ps

The scan shift passed on all 16 chains of the restitched database. Both
changes are in the flow from 07d86aa and 2d3443d and have not yet been
through a full run.

ECO hold buffers and slew
=========================

Run 12's worst slew, 1.101 ns at the input of hold_eco_658, traces to its
net u_banks.read_hot_1[4]: an INVx1 at (142.56, 99.90) um drives the one
hold buffer, which sits at its load in the pin gap of the macro row at
(142.07, 65.34) um. The same INVx1 is the electrical check's worst
capacitance, 55.69 fF, where 35 um of straight wire is about 6 fF, so the
ECO stage's one-pass detailed route took that net far round. The ECO stage
places each hold buffer at the failing pin and does not resize the driver.

Not done
========

- The route did not converge within the run (4,486 violations after the
  third pass), so no sign-off item on a clean route was measured: routing,
  drc and lvs stay at run 12's figures.
- The ECO stage on a clean base (``ECO_REROUTE=touched``) did not run.
- The clock tree and restitching changes were judged on the placement only;
  run 14 takes them through the tree and the global route.
- The cause of the router's memory inside its passes was not found.
- The kit's HB1xp67 to HB4xp67 delay cells stay barred. A pin-access trial
  of rows of them abutted with BUFx2, INVx1, NAND2xp5 and SDFHx1 cells
  reported no pin without an access point (``scripts/pin_access_trial.tcl``), but the same trial with the
  signal layers limited to M4 to M7 reported none either, so it cannot fail
  and decides nothing. Their pin access needs a detailed-routing trial.
