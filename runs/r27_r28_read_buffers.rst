======================================================================
Runs 27 and 28: where the read crossbar stands, judged at global route
======================================================================

Both runs lay out the RTL of run 26 (every port mend, f005311) from the
floorplan at 14 threads, in clones of main whose flow differs from run 26
only in how the floorplan treats the bank read pins (and, for the ECO stage,
in the order of the useful-skew step's checks, 5c6a795). Each was judged at
the global route before any detailed routing. Run 27 was left there; run 28
went on through the detailed router and the ECO stage (``make eco
THREADS=14``) at the stage inputs of 1c0ff7b, and its figures below are from
its own logs.

Cause
=====

In runs 24 to 26 the read crossbar's first-level gates of every channel
stood together at the bottom of the three middle channels, where the read
pins (y = 2.2 to 38.8 um on each bank's pin edge) pulled them. The macros
block M1 to M4, so a read net that changed channel crossed the macro row on
M6 or ran along the top of the row. On run 26's routes the read nets ran
1.71 times their half perimeter, and the worst cost 401 ps at SS from the
macro's weak read driver (``runs/r26_all_mends.rst``).

Run 27: the first level fixed in its own channel
================================================

The floorplan stood each first-level gate in the channel that its banks'
read pins face, in the row of its pins, the five gates of a bit spread over
the channel's width (5 columns 2.81 um apart in the inner channels), fixed
through global placement and freed for repair and legalising. This is the
trial of run 25 (``runs/r25_first_level_trial.patch``), which packed the
gates from the channel's west side instead, and whose global route was
stopped at its 18th extra iteration.

.. list-table::
   :header-rows: 1

   * - stage
     - run 26
     - run 27
   * - place (legalized half perimeter, all nets)
     - 777,090 um
     - 974,707 um
   * - after scan, clk_sb
     - -27.6 ps
     - -10.3 ps
   * - cts, setup
     - -49.85 ps
     - -61.40 ps
   * - global route
     - no overflow after 15 extra iterations
     - still over capacity at extra iteration 39 of 40, when it was
       stopped to keep memory for run 28's detailed router

The read nets' half perimeter fell from 70,633 to 15,487 um, but the
3,200 first-level outputs, 640 a channel, each go to a second-level gate
that takes the five channels' selections, and their half perimeter is
140,735 um (figures of the scan databases). A global route of run 27's tree
database with three extra iterations and ``-allow_congestion`` (a probe
beside the run, written to a report outside the flow) left 130,839 overflow
on 1,770,930 um of wire, 50,041 of it on M4 and 48,443 on M6, all of it
inside the macro row between x = 60 and 220 um: the first-level outputs and
their buffers cross the row to the second level, which the placer stood in
the middle channels. Standing the first level in its own channel multiplies
the wires that must leave the channel from 256 read nets to 640 outputs.

Run 28: a buffer on each read pin at the top of its channel
===========================================================

The floorplan gives each read pin a buffer of its own (BUFx4f), standing at
the top of the channel that the pin faces (5 columns 2.81 um apart, rows
251 to 302 of the inner channels), fixed through global placement and freed
for repair and legalising (``flow/floorplan.tcl``). The macro then drives
only a net up its own channel, a standard cell drives the rest, and the
first-level gates are pulled from the channel mouths rather than from the
pins.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synth
     - under a minute
     - 98,770 cells without macros, as run 26
   * - floorplan, pdn
     - 6 s, 85 s
     - 1,024 read buffers; 49.9% utilization, 54.0% planned
   * - place, scan
     - 1,230 s, 86 s
     - legalized half perimeter 844,197 um; clk_sb -14.8 ps at 16
       endpoints after scan (run 26: -27.6 ps at 39)
   * - cts
     - 774 s
     - setup -73.26 ps, the worst on scan_out ports and the allocator's
       clock-gate enables, none on the read path (placement parasitics);
       hold repaired with 3,821 buffers (run 26: 4,256)
   * - grt
     - 562 s (global routing alone 1:44)
     - no overflow after 5 extra iterations (run 26: 15), 29.81% of the
       resources (run 26: 32.77%), 1,396,639 um (run 26: 1,564,923 um);
       setup -102.41 ps before and -39.85 ps after repairs, TNS -1,647.76
       ps (run 26: -391.80, -120.29 and -4,840.31 ps); hold -49.22 ps,
       left to the routed stages
   * - droute
     - 6,385 s (14 threads, peak 46.4 GB)
     - 0 violations after the passes (33,234 after the first, 3,895 after
       the second); 1,157,878 um and 1,295,935 vias (run 26: 1,244,846 um
       and 1,389,998 vias)
   * - repair, route, extract
     - 1 s, 16 s, 60 s
     - setup -43.4 ps and hold -61.0 ps on the extracted routes (run 26:
       -149.6 and -93.5 ps); the worst setup endpoints are the allocator's
       (u_alloc.copy_next[11], -43.44 ps, and its clock-gate enables), not
       the read path
   * - eco
     - 287 s (run 26: 3,590 s)
     - sizing to +4.68 ps of setup, so no useful-skew buffer; 3,417 hold
       buffers in 7 rounds, 31 hold pins held back by setup, hold -11.11 ps
       left; 9 split buffers, 2 pins over the slew limit left; 7,468 nets
       to route again

Where the crossbar stands (``runs/r28_read_picture.py`` on the global-route
database; picture ``runs/r28_read_crossbar.png``: read buffers red,
first-level gates orange, the cells that they drive dark blue):

- 1,024 read buffers, all at the top of their channels;
- 2,690 first-level cells, 1,259 of them in the macro row: in the pin gap
  and in the channel of banks 5 and 6, the lowest at y = 41.0 um (the row
  spans 2.2 to 86.2 um); the rest above the middle of the row;
- 1,180 cells that the first level drives, 503 of them in the macro row.

The first-level gates in the row reach buffers in other channels through
the row's top, as vertical wires in the gap and the channel, not across the
macros. ``make check-floorplan`` checks that every read pin drives one cell
alone, standing in the pin's channel, and prints where the buffers' loads
stand; on run 26's scan database it fails all eight banks (128 read pins
each drive five cells), and on run 28's it passes.

Trials not taken
================

Two trials built on run 28 were stopped at placement, on seeing why:

- Run 28 with a hard blockage over each bank channel below its buffers, so
  that no crossbar gate stands in the row: the detailed placement failed
  (DPL-0036) on 49 write-data registers of the banks, which the global
  placer had left in the blockage beside the write pins, beyond the
  legaliser's 100-row reach.
- Buffers beside the read pins, with the channel above them blocked: this
  has the same blockage as the trial above, and it was stopped before
  placement ended, to give the machine to run 28's detailed router.

After the ECO stage
===================

Run 28's ECO routes, its last ECO rounds and its sign-off are in
``runs/r28_signoff.rst``. Run 27's global route was stopped in its 39th
extra iteration and not taken further.
