=====================================================================
Run 23: the last ECO round on run 22's route
=====================================================================

``make signoff THREADS=14`` in run 22's clone, brought forward to a3697d8
(first round) and then, in a second clone whose ``build`` is the same
folder, to 6cc2c81 (second round). Every stage up to ``eco_route`` kept
run 22's database, since its inputs did not change; the new stages ran at
their final inputs, so a clean clone of 6cc2c81 computes the same hashes.
The ``fix`` and ``fix2`` stages ran at 8 threads, the routing stages at 14.

Changes since run 22
====================

* Sign-off IR model (3401eb6): each bump's 16 um pad feeds every M9 strap of
  its net that it covers at points 2 um apart along the strap under it, as
  the architecture's bump assumption reads, rather than one point at the
  pad's centre (integration notes, section Power and static IR drop).
* Last ECO round (a3697d8): ``extract_eco`` extracts the ECO route with the
  kit's via resistances (``flow/extract_vias.tcl``), and ``fix``
  (``flow/fix.tcl``) mends what the ECO stage left, timed at SS, TT and FF on
  those wires; ``fix_route`` routes the nets that it touched.
* Second round (18e5de1): ``extract_fix``, ``fix2`` (``flow/fix_round.tcl``)
  and ``fix2_route`` (``flow/route_round.sh``) repeat the round on the first
  round's route.

Extraction
==========

On run 22's ECO route ``flow/extract_vias.tcl`` wrote a SPEF identical,
apart from its date line, to the one that the sign-off command had
extracted from run 22's final database, and the flow's timing with it read
what sign-off had read: setup -9.76 ps at g_engine[3] out0[31], hold -2.84
ps at bank 2's wdata_q[63], the same 28 pins over the slew limit. The route
stage's extraction, without via resistance, had read -65.1 ps after the ECO
stage's sizing where sign-off then read -9.8 ps.

First round
===========

Trials on run 22's ECO route before the stage took its form (each about
five minutes): the timer's clock-path slew limit flagged no clock pin, and
its per-corner slew report does not reach a variable, so the stage reads
each clock pin's worst slew over the three corners (102.1 ps at SS and 99.4
ps at TT at the worst pin); matching leaves by buffer depth alone moved 25
registers onto leaves with other arrivals and one clk_sb clock gate onto
the clk_ring tree, after which setup read -96.8 ps at 523 endpoints, so
leaves are matched by clock source and arrival; hold buffers with a setup
reserve of 22 ps took two endpoints to -2.5 ps of setup, so the reserve is
32 ps. The stage's own lines (``fix``, 303 s)::

   fix: routed: worst setup -108.6 ps, 37 functional setup endpoints and 6 hold endpoints failing, 28 pins over slew, 0 over capacitance, 18 clock pins over 54 ps
   fix: clock round 0, 1 pins of clknet_5_21__leaf_clk_sb_regs behind clock_fix_0, clock arrival at g_engine[0].u_engine.pos[5]$_SDFF_PP0_/CLK 331.5 ps before and 336.1 ps after
   fix: clock round 0, 2 pins of clknet_4_12__leaf_g_engine\[3\].u_engine.g_window\[0\].g_inner.u_gate.gclk behind clock_fix_1, clock arrival at g_engine[3].u_engine.g_window[0].word[34]$_DFF_P_/CLK 341.0 ps before and 343.8 ps after
   fix: clock round 0, 8 pins of clknet_leaf_270_clk_sb_regs behind clock_fix_2, clock arrival at u_banks.g_bank[5].u_bank.wdata_q[100]$_DFF_P_/CLK 418.4 ps before and 415.5 ps after
   fix: clock round 0, 6 pins of clknet_leaf_267_clk_sb_regs behind clock_fix_3, clock arrival at u_banks.g_bank[5].u_bank.wdata_q[103]$_DFF_P_/CLK 411.4 ps before and 416.1 ps after
   fix: clock round 0, 18 clock pins over, worst 102.1 ps, 1 moved to a nearer leaf, 0 drivers sized up, 4 nets split
   fix: after setup sizing: worst setup 2.6 ps, 0 functional setup endpoints and 8 hold endpoints failing, 27 pins over slew, 0 over capacitance, 0 clock pins over 54 ps
   fix: after hold: worst setup 2.6 ps, 0 functional setup endpoints and 0 hold endpoints failing, 27 pins over slew, 0 over capacitance, 0 clock pins over 54 ps
   fix: after electrical: worst setup 2.6 ps, 0 functional setup endpoints and 0 hold endpoints failing, 0 pins over slew, 0 over capacitance, 0 clock pins over 54 ps
   fix: 451 nets to route again

(The worst setup of -108.6 ps is scan_out[2], which only the flow's
constraints time; the round leaves the scan ports out of its repairs. The
moved register was engine 3's window word 49, 40.3 um from its leaf buffer,
onto a leaf of the same gate 3.4 um away whose clock arrives 1.2 ps later.
The hold rounds added 47 buffers; the slew step sized 14 drivers. Its log
line counts the pins over slew after the sizing, not before, so it reads
0.)

The router (``fix_route``, 3,886 s at 14 threads, peak 47.8 GB), on the
kept wires with 69 more nets taken off at pins where it would stop::

   3,422 / 1,398 / 1,379 / 11 / 3 / 3 / 0 violations

Sign-off of the first round (``make signoff`` 13:42 to 15:40)::

   SIGNOFF FAIL sbuf (not signed off): 24 passed; failed: clocks, record; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

clocks failed only on its pending row: clock slew at TT was 37.1 ps at
worst, no pin over 60. Left: setup -0.15 ps at SS at one endpoint (bank 2's
read data into engine 2's window word 68), hold -2.55 ps at FF at one SI pin
(g_engine[0] pos[5], which the round had put behind clock_fix_0: its new
wire had no parasitics in the round's timing), and 2 pins over the slew
limit at SS (325.2 and 321.9 ps). IR drop VDD 1.549%, VSS 1.761%; power
122.4 mW. The record check failed on the setup figure, which moved by more
than its tolerance from runs/signoff.csv. The project's scripts: views,
scan shift and four-state PASS; timing targets FAIL on clk_sb insertion
434.6 ps and clk_rec 381.7 ps at SS and clk_sb skew 149.5 ps; hold cells
3.72%, SLVT 5.38%.

Second round
============

``fix2`` (303 s) on the first round's route, extracted again::

   fix: routed: worst setup -107.5 ps, 1 functional setup endpoints and 1 hold endpoints failing, 2 pins over slew, 0 over capacitance, 0 clock pins over 54 ps
   fix: after setup sizing: worst setup 5.1 ps, 0 functional setup endpoints and 1 hold endpoints failing, 1 pins over slew, 0 over capacitance, 0 clock pins over 54 ps
   fix: hold round 0, 7 pins within 4.0 ps, 4 buffers added, 3 held back by setup: ...
   fix: electrical round 0, _124678_ INVx1_ASAP7_75t_L -> INVx2_ASAP7_75t_L
   fix: after electrical: worst setup 5.1 ps, 0 functional setup endpoints and 0 hold endpoints failing, 0 pins over slew, 0 over capacitance, 0 clock pins over 54 ps
   fix: 19 nets to route again

The router (``fix2_route``, 3,934 s at 14 threads, peak 47.8 GB), with 63
more nets taken off at pins where it would stop::

   1,693 / 1,093 / 1,089 / 8 / 3 / 3 / 0 violations

So each round's route costs about an hour however few nets it touched: the
first pass walks the whole die and finds about 1,700 violations among the
kept wires around the nets taken off.

Sign-off
========

``SIGNOFF_RECORD=1 make signoff THREADS=14`` started 15:42 (the routing
stage ran first) and the command's verdict came at 17:31::

   SIGNOFF FAIL sbuf (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The run removed the slack, clocks and electrical pending rows beforehand,
so what fails is not pending. ``--record`` wrote the run's figures to
``runs/signoff.csv`` (the record check is then not applicable). The one
miss, electrical::

   fail slew/func/SS: 1 pins over; worst _099253_/A2 0.3237 ns (at most 0.32)
   fail slew/shift/SS: 1 pins over; worst _099253_/A2 0.3237 ns (at most 0.32)

_099253_/A2 is the one load of wire19378, a BUFx6f SLVT 62 um away (Manhattan
distance). The second round's own timing read it under the limit on the
first round's wires and it did not change the net; after that round's route
sign-off read 323.7 ps. The round judges slew without a margin, and a net of
that length needs a repeater rather than a larger driver. The sign-off row
``sbuf:electrical`` stands again with this figure.

.. list-table::
   :header-rows: 1

   * - item
     - run 22
     - run 23, first round
     - run 23, second round
   * - setup, SS
     - -9.8 ps, 37 endpoints
     - -0.15 ps, 1 endpoint
     - +4.8 ps (met; bank write data of bank 5 from packer 3)
   * - hold, FF
     - -2.8 ps, 6 endpoints
     - -2.55 ps, 1 endpoint
     - +1.4 ps (met), +10.7 at TT, +11.8 at SS
   * - clock slew, TT (limit 60 ps)
     - 99.5 ps, 16 pins
     - 37.1 ps, none over
     - 37.1 ps, none over
   * - signal slew, SS (limit 320 ps)
     - 28 pins, worst 347.5 ps
     - 2 pins, worst 325.2 ps
     - 1 pin, 323.7 ps
   * - IR drop VDD / VSS
     - passes / 3.147% (one point a strap)
     - 1.549% / 1.761%
     - 1.549% / 1.761%
   * - port skew, clk_sb at SS (limit 46.9 ps)
     - 34.6 ps
     - \-
     - 34.8 ps
   * - power at TT
     - 122.37 mW
     - 122.4 mW
     - 122.4 mW
   * - routing, drc, lvs, gatesim (24 of 24), crossings
     - pass
     - pass
     - pass

The project's scripts in the same run: flow PASS, timing targets FAIL,
views PASS, scan shift PASS (16 chains, 19,294 flops, 3 lockup latches),
four-state PASS (20,624 checks); ``make signoff`` ended ``NOT SIGNED OFF, 2
of 6 steps failed`` (the sign-off command and the timing targets). The hold report (``r23_hold_report.txt``) agrees
with the command: hold 1.4 ps at FF, 10.7 at TT and 11.8 at SS, none below
zero, setup 4.8 ps at SS. Hold cells 8,663, 631.5 um2, 3.72% of standard-cell
area (functional 4,286, scan SI 2,117, ports 1,405, SRAM inputs 817, clk_sb
to clk_rec 38); SLVT 5.38% (5,984 of 111,254 cells).

Clock insertion (``r23_clock_insertion.txt``), register pins at SS: clk_sb
285.1 least, 334.8 mean, 434.7 most (limit 350), skew 149.6 (limit 80;
131.8 at TT, 130.4 at FF); clk_rec most 381.8 (limit 350), skew 65.9;
clk_ed most 289.2, skew 42.3; clk_ring most 201.1, skew 23.7; clk_sb and
clk_rec means 2.4 ps apart (limit 40). The rounds moved the tree's arrivals
by at most a few picoseconds, so these are within 0.2 ps of run 22's
figures.

Diagnosis
=========

The ECO stage's estimates, not the design, left run 22's last misses: with
the wires extracted as sign-off extracts them, sizing alone cleared setup,
a few buffers hold, and the registers far from their leaf buffers (a leaf
cluster that legalizing had spread, and the bank write-data registers at
the ends of two leaves) were the whole clock slew miss. What remains is the
price of a round's blind spot: the wires that a round adds or changes are
not in its own timing, and the one slew pin left sits on a long wire whose
figure moved across the limit with the reroute. A slew margin in the round,
and a repeater for a single long net, are the next step; each round's route
takes an hour. Not changed: the clock tree (clk_sb insertion and skew), the
bank-read paths, which now pass with 4.8 ps.
