============================================================
Run 12: a rebuild from synthesis through the split ECO stage
============================================================

This run rebuilt every result from a clean clone of 2f8eb4d with
``THREADS=14 ROUTE_PASSES=0 ECO_PASSES=0 bash scripts/signoff.sh``, the
script behind ``make signoff``, on the frozen RTL: synthesis, floorplan,
power grid, placement with a tie cell for each constant input, scan
stitching with a buffer beside every scan port, the clock tree, the global
route, one pass of the detailed router, the ECO stage's repairs, its
detailed routing of every signal net from the global routes in a process of
its own (``eco_route``), fill and the GDS. It is the first run from
synthesis with the tie-cell and scan-port changes and with the split ECO
stage.

.. image:: r12_routed.png
   :width: 600

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 113 s
     -
   * - floorplan, power grid
     - 8 s, 196 s
     -
   * - placement
     - 2,289 s
     - 122 TIELO and 21 TIEHI cells, placed setup +1.22 ps and hold -18.73 ps before scan
   * - scan
     - 135 s
     - 16 chains of 1,205 or 1,206 flops, 3 lockup latches, 32 scan port buffers; placed clk_sb -27.8 ps (8 endpoints), the other clocks met
   * - clock tree
     - 1,855 s
     - mean late arrival at SS clk_sb 361.1 ps, clk_rec 367.2 ps after 5 delay buffers ahead of the clk_rec tree; 9,202 hold buffers; setup -61.05 ps (the scan_out ports), hold +3.70 ps on placement parasitics
   * - global route
     - 2,440 s
     - overflow 0, 29.37% of the resources; setup -54.15 ps (scan_out[14]), TNS -3,660.5 ps, hold -64.32 ps
   * - detailed route, one pass
     - 4,854 s (68.9 minutes in the router)
     - 38,807 violations, peak 42.4 GB, 1,305,056 vias, no antenna violation
   * - eco
     - 861 s
     - on the extracted wires setup -69.4 to -25.28 ps (4 endpoints left, the worst the flow's bound on scan_out[14]), hold -59.0 to +2.82 ps; 578 cells resized (525 threshold swaps, 53 up), 6 pin swaps, 3,815 hold buffers in 6 rounds, 1 pin held back by setup; 13,147 nets touched, 10,235 rerouted globally, 246 overflows left
   * - eco_route (all signal nets from the global routes, one pass)
     - 4,276 s (61.1 minutes in the router)
     - 97,658 nets routed, 39,753 router violations after the pass, peak 42.0 GB, 1,340,366 vias, no antenna violation
   * - finish and GDS
     - 89 s
     - 157,211 fill and decap cells; ``signoff: flow PASS``

The flow took 17,116 s (4 h 45 min) from synthesis to the GDS on 14
threads. Wire length by layer after ``eco_route`` (um): M2 150,024, M3
278,598, M4 224,337, M5 202,975, M6 205,988, M7 97,937.

Compared with run 10, whose stages ran at the same settings on the same RTL,
placement and the tree came out alike; the global route's setup is 12 ps
worse (-54.15 against -42.1 ps) and its worst path is the flow's bound on a
scan_out port; the route stage's pass left 38,807 violations against
39,254.

Own scripts
===========

On the final database, with the sign-off run's extracted wires for the
timing scripts (``scripts/timing_targets.sh``, ``make scan-shift
DB=build/sbuf/sbuf_final.odb``, ``make four-state``):

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - scan shift
     - PASS, 16 of 16 chains, 19,294 flops and 3 lockup latches
   * - four-state
     - PASS
   * - hold-cell area
     - 5.66% (948.9 of 16,778.9 um2, 13,017 cells), PASS
   * - SLVT share
     - 4.25% (4,636 of 109,187 cells), PASS
   * - insertion delay at SS
     - clk_sb 422.4 ps and clk_rec 404.0 ps at most (limit 350, missed); clk_ed 306.7 ps; the SRAM clock pins 269.4 to 326.7 ps
   * - mean insertion, clk_sb against clk_rec
     - 39.3 ps (335.2 against 374.5 ps; limit 40, met)
   * - skew
     - clk_sb 125.1 ps at SS, 109.6 at TT, 106.8 at FF (limit 80, missed); clk_rec 51.0, clk_ed 55.4, clk_ring 25.8 ps at SS

``timing_targets`` therefore ends in FAIL, on the three clock-tree items
at SS and the clk_sb skew at TT and FF. Its hold report::

   func  SS hold worst      5.0 ps, total        0.0 ps, 0 endpoints below zero, setup worst    -60.1 ps
   func  TT hold worst      6.3 ps, total        0.0 ps, 0 endpoints below zero, setup worst     95.3 ps
   func  FF hold worst     -2.4 ps, total       -2.4 ps, 1 endpoints below zero, setup worst    158.2 ps
   shift SS hold worst     17.4 ps, total        0.0 ps, 0 endpoints below zero, setup worst   4297.4 ps
   shift TT hold worst      2.8 ps, total        0.0 ps, 0 endpoints below zero, setup worst   4387.2 ps
   shift FF hold worst     -7.1 ps, total      -55.9 ps, 21 endpoints below zero, setup worst   4442.5 ps

The worst shift-mode hold path at FF runs from the input port
ingress2_data[31] into its edge register u_fifo2.edge_data[31]. The ECO
stage's hold rounds, timed with the flow's constraints on the wires
extracted before its detailed route, had left no hold endpoint below zero
(+2.82 ps).

Sign-off run
============

``signoff run signoff/sbuf.toml -j 12`` on the GDS after the ECO stage. The
script's own call uses ``-j 6``; it was stopped as it began and the same
call made on 12 cores, with the scan shift, four-state and timing-target
scripts beside it. This record was written 65 minutes into that run, when
24 of the command's checks had reported; routing, ir, clocks, sdc,
constrained, exceptions and the bookkeeping checks were still running, so
no verdict line is quoted and their run-12 figures are not known here.

.. list-table::
   :header-rows: 1

   * - check
     - run 10, without the ECO stage
     - run 12, after the ECO stage
   * - slack, setup
     - -73.0 ps at SS in func, 102 endpoints
     - -60.1 ps at SS in func, 9 of 40,194 endpoints, 148.2 ps in all (u_banks.read_hot_2[26] into engine 3's window word 3); met at TT and FF and in shift
   * - slack, hold
     - -77.4 ps at FF, 1,026 endpoints
     - -2.4 ps at FF in func and shift, 1 endpoint (ingress2_data[31] into u_fifo2.edge_data[31]); met at SS and TT; 36 of 39 items pass
   * - electrical
     - 496 pins over slew (worst 1.36 ns on the shared tie net), 1 over capacitance, 20 unbuffered scan ports
     - 1 of 13 items: 552 pins over slew at SS, 131 at TT, 128 at FF, worst 1.101 ns at the input of the ECO hold buffer hold_eco_658; 2 pins over capacitance, worst _107902_/Y 55.69 fF (limit 46.08); no tie net or scan port among them
   * - lvs
     - 1,481 shorts
     - 1,547 shorts
   * - drc
     - 861 errors in 19 rules
     - 18 of 21 items fail: M4 bends 257, M4 spacing 191 and 164, M5 spacing 40, M5 bends 14, M7 spacing 10, and 12 more rules with fewer (the deck ran on 122 of the die's 609 windows)
   * - routing
     - 24,698 violations in 35 rules, 2,951 shorts
     - not reported when this record was written
   * - clocks
     - clock slew 168.8 ps at TT, 185 pins
     - not reported when this record was written
   * - ir
     - VDD 3.44%, VSS 5.48%
     - not reported when this record was written (the grid of this run is the old one)
   * - size, structure, bench, design, grid, coverage, equiv, gatesim (24 of 24), placement, mutants, macros, rtl, parasitics, power, corners, crossings
     - pass
     - pass

The worst slew now sits at the inputs of two of the ECO stage's hold
buffers (hold_eco_658 and hold_eco_650), whose cause has not been traced;
no tie net or scan port is among the misses, which were run 10's two
causes. The ECO stage repaired hold on its own extraction to +2.82 ps, and
the detailed route that followed left one input path 2.4 ps short at FF.

What was not run
================

- The routing, ir, clocks, sdc, constrained and exceptions checks of the
  sign-off run had not reported when the results were committed, nor had
  the verdict line; ``--record`` was not used, so ``runs/signoff.csv``
  still holds run 10's figures.

- No more than one detailed-routing pass in either routing stage, so the
  routing, DRC and LVS checks judge first-pass debris.
- The power grid of the commit after this run (M5 straps of 0.216 um, the
  mesh at 10 um) has not been through the flow past global routing, nor
  through the sign-off command.
