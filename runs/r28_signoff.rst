=====================================================================
Run 28: the ECO routes, the last ECO rounds and sign-off
=====================================================================

Run 28 (``runs/r27_r28_read_buffers.rst``) laid out the RTL of f005311,
every port mend, from the floorplan at 14 threads, and stopped after the
ECO stage. This record takes it on in the same clone and build folder:
``make signoff THREADS=14`` from the ECO routes on, with the stages through
the ECO stage kept by their content hashes. The figures below are from the
stages' own logs and the sign-off command's report.

Changes on the way
==================

* 2c6cb27, split buffer names. The first ``fix`` attempt stopped after 340
  s with ``invalid command name "NULL"``: the last round sources
  ``flow/eco_electrical.tcl``, which named its split buffers
  ``split_eco_N`` from 0, and the ECO stage had already made
  ``split_eco_0`` to ``split_eco_8``, so odb made no cell. Each stage that
  sources the file now gives its own prefix, and a name that odb cannot
  create stops the stage with a message. Run 23 never split a net in that
  round, so it never met the name. The edit changes the ECO stage's inputs,
  so the stage ran again (274 s): the same log, and the same cells,
  placements, connections and route guides, compared by a dump of both
  databases, with one net's guides (``split_eco_net_0``) in another order,
  which changes 125 bytes of the file. The ECO stage's first database, the
  one that ``eco_route`` had routed, was put back, so the ECO routes were
  not run again.
* b3dece1, hold buffers further back. The first round (``fix``, at
  ``flow/fix.tcl``) held back 24 hold endpoints whose own setup slack (10.7
  to 31.1 ps) did not cover a buffer, 16 of them bank 1 write-data
  registers already behind an ECO hold buffer, with hold down to -10.8 ps.
  On each one's worst hold path the mux input one step back had 264 to 702
  ps of setup slack. The second round (``fix2``, ``flow/fix_round.tcl``)
  now buffers the pin nearest the endpoint on its worst hold path whose
  setup slack covers the buffer. Tried on the ECO route without edits, that
  step placed 47 buffers for 47 pins within 4 ps, 25 of them further back,
  and held none back. ``flow/fix.tcl`` keeps the old rule, since its stage
  had run; a rebuild of the first round with the new rule is not done.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - eco_route
     - 4,981 s (14 threads, peak 47.8 GB)
     - 7,468 nets and 87 more taken off their wires at pins where the router
       would stop; violations by pass 12,203 / 2,447 / 2,264 / 29 / 3 / 3 /
       0; 1,165,557 um and 1,321,928 vias
   * - extract_eco
     - 53 s
     - the SPEF with the kit's via resistances
   * - fix
     - 399 s
     - on the ECO route: setup -6.7 ps, 8 functional setup and 22 hold
       endpoints failing, 45 pins over slew, 7 clock pins over 54 ps; 6
       registers moved to a nearer leaf and 1 net split for the clock pins;
       setup sizing to +5.4 ps; 39 hold buffers in 3 rounds, 24 endpoints
       held back by setup and 14 left failing; 4 drivers sized and 7 nets
       split, 4 pins left over slew; 847 nets to route again
   * - fix_route
     - 3,947 s (14 threads, peak 47.8 GB)
     - 847 nets and 63 more; violations by pass 2,871 / 1,223 / 1,209 / 8 /
       0; 1,165,303 um and 1,322,531 vias
   * - extract_fix
     - 49 s
     - the SPEF of the first round's route
   * - fix2
     - 307 s
     - on the first round's route: setup -5.8 ps, 3 functional setup and 16
       hold endpoints failing, no pin over slew or clock pin over 54 ps;
       setup sizing to +5.1 ps; 39 hold buffers in 2 rounds, 30 of them for
       endpoints served further back on their path, none held back, no hold
       endpoint failing; 5 drivers sized and 7 nets split for 34 pins over
       the round's own slew margin; 187 nets to route again
   * - fix2_route
     - 3,585 s (14 threads, peak 47.7 GB)
     - 187 nets and 54 more; violations by pass 1,650 / 1,026 / 1,013 / 4 /
       1 / 1 / 0; 1,164,995 um and 1,322,720 vias
   * - finish
     - 35 s
     - ``sbuf_final.odb``, ``sbuf_final.v`` and the GDS

Sign-off of the second round
============================

``SIGNOFF_RECORD=1 make signoff THREADS=14``, from 08:41; the sign-off
command took 42 minutes (at ``-j 6``)::

   SIGNOFF FAIL sbuf (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

::

   fail setup/func/SS: -0.006769 ns (at least 0), u_alloc.free_count_q[5]$_SDFF_PP0_/QN to u_alloc.g_link[0].u_gate.u_icg/ENA; 5 of 40724 endpoints miss, by 0.01587 ns in all
   fail hold/func/FF: -0.020906 ns (at least 0), u_banks.g_bank[6].u_bank.wdata_q[88]$_DFF_P_/QN to u_banks.g_bank[6].u_bank.u_macro/wd_in[88]; 2 of 40713 endpoints miss, by 0.02675 ns in all
   fail hold/shift/FF: the same two endpoints

Everything else passed: electrical (13 of 13; no pin over the slew limit,
against one in run 23), clocks (28 of 28, clock slew 40.43 ps at TT),
routing, DRC (0 violations), LVS, IR drop (2.43%, 17.04 mV), power (123.6
mW), the gate-level bench (24 of 24), crossings, equivalence, coverage and
mutants. The sign-off figures: 110,572 placed cells, 16,979.3 um2 of cells,
die 59,360 um2 (287.388 x 206.550 um), 1,164,995 um of wire, setup at SS
-6.8 ps, at TT +126.0 ps and at FF +180.4 ps, hold at SS +11.9 ps, at TT
+3.5 ps and at FF -20.9 ps. The project's scripts after the command
(timing targets, views, scan shift, four-state) were stopped, to free the
machine for the third round's route.

The two hold misses follow the second round's slew step. It split the
nets of bank 6's wdata_q[88] and bank 5's wdata_q[101], each with one pin
over the round's 310 ps slew bound (the inverter in front of the SRAM data
input), behind a BUFx4 halfway along the wire; sign-off's hold path runs
QN, split_fix2_1, the inverter, wd_in[88], and misses the SRAM's 50 ps hold
time by 20.9 ps at FF. The round's own timing after the step read no hold
endpoint failing. As read from the paths, not measured: the round timed the
driver's net with its old extracted wire, which still reached the moved
pin, and the new net with no wire at all, so the slow edge that had held
the SRAM input was still in its figures, while the route gave both nets
short wires. The setup misses are on paths that the round had sized to
+5.1 ps and that its route then moved (the allocator's clock-gate enables,
20 logic levels from free_count_q).

Third round
===========

``make fix3 THREADS=14`` in the same clone, at eca7f56's stage inputs, while
nothing else ran. ``fix_round.tcl`` had changed (the setup margin is now
read from the environment), so ``fix2`` ran again first, at margin 5 as
before: the same edits, compared by a dump of both databases, with two of
its split buffers named the other way round (``split_fix2_1`` and
``split_fix2_2`` on wdata_q[88] and wdata_q[40]), since the slew step
walks its pins in the timer's order. The database that ``fix2_route`` had
routed was put back, so the route was kept.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - extract_fix2
     - 55 s
     - the SPEF of the second round's route
   * - fix3
     - 448 s
     - on the second round's route: setup -6.8 ps, 5 functional setup and 2
       hold endpoints failing, as sign-off read them; sizing for a 15 ps
       margin (279 cells, 263 of them threshold swaps, 13 pin swaps)
       reached +5.3 ps; 17 hold buffers in 3 rounds, no endpoint held back,
       none failing; one net split (the five sinks of wire371, a BUFx24,
       whose hold slack at those pins is 332 to 369 ps on the second
       round's route); 793 nets to route again
   * - fix3_route
     - 4,146 s (14 threads, peak 47.8 GB)
     - 793 nets and 52 more; violations by pass 3,001 / 912 / 891 / 0;
       1,164,784 um and 1,322,617 vias
   * - finish
     - 50 s
     - ``sbuf_final.odb``, ``sbuf_final.v`` and the GDS

Sign-off of the third round
===========================

``SIGNOFF_RECORD=1 make signoff THREADS=14``, from 09:24 (with the third
round's route); the sign-off command started at 10:34. Its slack check::

   fail setup/func/SS: -0.013735 ns (at least 0), u_alloc.free_count_q[1]$_SDFF_PP0_/QN to u_alloc.g_link[28].u_gate.u_icg/ENA; 23 of 40724 endpoints miss, by 0.1018 ns in all

Hold now passes in every mode and corner. The setup misses are the same
allocator paths into the clock-gate enables of the segment links, which
the round had sized to +5.3 ps in its own timing (with a 15 ps aim that
sizing did not reach), and which its route moved by 19 ps. The round's
sizing was 263 threshold swaps and 16 upsizes of 279 cells, and the round
routes again every net on a cell whose master changed, so 793 nets were
routed again for it. In the kit's LEF the R, L and SL flavours of each of
its 212 cells differ only in the names of their threshold-implant
obstruction layers (compared line by line with those names set equal), not
in pins or metal, so a threshold swap needs no new
wire; a later round that keeps the wires of nets touched only by such
swaps would move far fewer paths. That is not done yet.
The gate-level bench failed one item on the third round's netlist, where it
had passed 24 of 24 on the second round's: ``reset_sb`` at seeds 1 and 2
(seed 3 and the all-ones run pass), with ``ERROR lane N bench queue out of
step`` on all four lanes at the clk_ed edge 12 ps (seed 1) and 20 ps (seed
2) after the bench asserts rst_sb_n in its test-mode phase, where the reset
bypass takes the pin straight to the logic; at seed 3 it fell 364 ps
before the next clk_ed edge. The equivalence check passes on the same netlist, so the
two netlists have the same function; why a zero-delay simulation of them
differs at that edge has not been traced.
The command's verdict (it ended at 11:21)::

   SIGNOFF FAIL sbuf (not signed off): 25 passed; failed: gatesim, slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures (``--record`` wrote them to ``runs/signoff.csv``): 110,590
placed cells, 16,981.4 um2 of cells, 1,164,785 um of wire, setup at SS
-13.7 ps, at TT +126.6 ps and at FF +180.5 ps, hold +3.5 ps at FF, +8.7 ps
at TT and +11.3 ps at SS, clock slew 40.43 ps at TT, IR drop 2.44% on VDD
(17.0 mV) and 1.77% on VSS (12.4 mV), 123.6 mW at TT on the workload run,
DRC 0, electrical 13 of 13. ``scripts/timing_targets.sh`` ran on the
command's parasitics while the command went on (``OUT=build/timing_early``):
``runs/r28_clock_insertion.txt`` and ``runs/r28_hold_report.txt``. The
project's views, scan shift and four-state checks were not run on this
layout before the session's runs ended.
