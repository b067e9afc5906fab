========================================================
Run 10: scan-enable tree, port buffers and the ECO stage
========================================================

This run rebuilt the layout from synthesis with the changes that run 09
found: synthesis keeps the unpack engine's ``s1_kind`` binary, placement
buffers every input, and the scan stage builds its scan-enable tree behind
the port's input buffer (bc4ec77). It went through the clock tree, the
global route and one pass of the detailed router (``ROUTE_PASSES=0``) on 14
threads, and then into the reworked ECO stage, whose detailed router ran
out of memory. The whole sign-off run was made on the routed database
streamed without the ECO stage (``ECO=0``), because the ECO stage's first
attempt had been stopped in its global reroute (below). Synthesis to scan ran at ecc0948 and bc4ec77, the
clock tree at bc4ec77, the global and detailed route at e1368f7, and the
ECO stage at 4085d74, all on the frozen RTL.

.. image:: r10_routed.png
   :width: 600

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - placement
     - 2,279 s
     - 50% utilization, 27,897 um2
   * - scan
     - 231 s
     - 16 chains, 19,294 flops, 3 lockup latches, 13 repair buffers removed behind scan_en's port buffer
   * - clock tree
     - 2,799 s
     - setup -116.3 ps (scan_out[14]), hold -23.7 ps on placement parasitics, where hold repair stopped (RSZ-0064)
   * - global route
     - 2,259 s
     - overflow 0, 29.21% of the resources, setup -42.1 ps, TNS -1,731.1 ps, hold -63.0 ps
   * - detailed route, one pass
     - 4,258 s (59 minutes for the pass)
     - 39,254 violations, peak memory 43.0 GB
   * - finish and GDS, ``ECO=0``
     - 101 s
     - 157,977 fill and decap cells
   * - sign-off run, 8 cores
     - 87 minutes, peak memory 14.6 GB
     - SIGNOFF FAIL, see below

Scan enable
===========

Placement buffers scan_en like every other input, and the scan stage used
to build its scan-enable tree from the port. The port buffer then became a
leaf of that tree and drove the clock gates' SE pins through a chain of
repair buffers, 950 ps from the port. The scan stage now takes the port
buffer's output as the root of the tree and removes the buffers that repair
had strung behind it (13 here), so the clock gates are leaves of the tree
like the flops.

.. list-table::
   :header-rows: 1

   * - placed, ideal clocks, SS
     - ecc0948
     - bc4ec77
   * - clk_sb
     - -81.9 ps
     - -28.3 ps, 8 endpoints
   * - clk_ed
     - -92.3 ps, 64 endpoints
     - met
   * - clk_rec, clk_ring
     - met
     - met

ECO stage
=========

The stage extracts the routed wires and times both repair corners with
them. On this layout that gave setup -73.0 ps and hold -77.4 ps. Setup is
repaired by sizing and threshold swaps only, and hold by rounds of one
BUFx2 RVT buffer in front of every failing pin whose setup slack exceeds
30 ps::

   [INFO RSZ-0051] Resized 378 instances: 27 up, 0 up match, 0 down, 351 VT
   worst slack max 4.36
   eco: hold round 0, 2685 buffers added, 1 pins held back by setup, 0 ports left
   eco: hold round 1, 521 buffers added, 1 pins held back by setup, 0 ports left
   ...
   eco: hold round 8, 0 buffers added, 1 pins held back by setup, 0 ports left
   eco: 3487 hold buffers
   worst slack min 3.19

These slacks are on the extracted wires with no wire on the 3,487 new nets.
Legalizing the buffers moved cells on 11,755 nets, whose wires are removed
and routed again.

The resizer's own post-route repair was tried first on run 09's routed
database. Its buffering moves stopped on RSZ-0074 (a net that it could not
rebuild from its global route), also with buffering turned off while
buffer removal stayed on, and its hold repair, which routes the grid again
for each buffer, had not finished after ten minutes. Running it without
the incremental global router crashed in the router's callback on a cell
swap, and placement estimates under the extracted wires gave
EST-0104. On run 09's database the stage's own hold rounds took hold from -90.1 to
-11.8 ps with 3,842 buffers in 10 rounds.

The first attempt on this layout was stopped after 42 minutes in the global
reroute of the touched nets, which was still in its congestion iterations.
The routes that the global router reads back from the guides leave it
little room, so it now takes five iterations and leaves what overflow is
left to the detailed router (4085d74). A trial of that reroute on this
layout took 7 minutes and left 417 overflows on 9,396 nets::

   M2              420294         17217            4.10%             3 /  0 / 71
   M6              919378         10980            1.19%             4 /  0 / 120
   Total          5046226        107142            2.12%            10 / 11 / 417

The stage's second attempt took about 27 minutes to the detailed router, whose
reroute left 430 overflows. The router then ran out of memory a fifth of the
way through its pass and was killed by the kernel at 47.8 GB resident, on a
machine of 48.3 GB::

   Completing 20% with 0 violations.
   elapsed time = 00:29:21, memory = 44803.55 (MB).
   Out of memory: Killed process 20883 (openroad.bin) ... anon-rss:48974836kB ... oom_score_adj:1000

For eleven of those minutes the router had been paused while the sign-off
run finished, but it was alone on the machine when it was killed. The
route stage's pass on the same layout, started from the global routes in a
process of its own, peaked at 43.0 GB at the same 14 threads, while this
pass started at 8.2 GB (the timing data and the extracted wires stay
loaded) and had reached 44.8 GB at a fifth of the pass. Routing the ECO
changes in a process of its own, or from the global routes as the route
stage does, has not been tried.

Sign-off run
============

The whole run on the database streamed without the ECO stage reported
every check in both modes at every corner::

   SIGNOFF FAIL sbuf (not signed off): 20 passed; failed: rtl; open: routing, ir, drc, lvs,
   slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``rtl`` check failed only on its ``signoff/pending`` row, which asked to
remove a row under which nothing failed any more. With ``s1_kind`` kept
binary every register, output, clock, reset and macro input of the final
netlist matches the RTL, and 200 of the 60,635 compare points (entry
registers of the refill ports) rest on 20,000 random cycles rather than a
proof. The gate-level bench passed all twelve runs on the final netlist and on
the synthesized one, each from four start states, equivalence with
the synthesized netlist covered 19,306 registers, and power was 116.7 mW at
TT on the workload run. ``record`` wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - run 09
     - run 10
     - cause
   * - rtl
     - 548 registers differ
     - passes
     - ``s1_kind`` kept binary in synthesis
   * - routing
     - 24,051 violations
     - 24,698 in 35 rules, 2,951 shorts
     - one pass of the detailed router
   * - drc
     - 749 errors in 18 rules
     - 861 errors in 19 rules
     - one pass of the detailed router
   * - lvs
     - 1,496 shorts
     - 1,481 shorts
     - one pass of the detailed router
   * - slack, setup
     - -65.0 ps at SS
     - -73.0 ps at SS, 102 endpoints
     - no ECO stage in this database
   * - slack, hold
     - -90.1 ps at FF
     - -77.4 ps at FF, 1,026 endpoints
     - no ECO stage in this database
   * - clocks, slew at TT
     - 242.3 ps, 168 pins
     - 168.8 ps, 185 pins
     - leaf nets on a dirty route
   * - electrical
     - 592 pins over slew, 32 unbuffered ports
     - 496 pins over slew, 1 over capacitance, 20 unbuffered scan ports
     - one tie cell for every constant, and scan ports stitched after the input buffers
   * - ir
     - VDD 3.12%, VSS 5.49%
     - VDD 3.44%, VSS 5.48%
     - 24 VSS feed points against 40 for VDD

The worst electrical slew, 1.36 ns, is on the net of the single TIELO cell
that synthesis shares among all constants (107 pins, the buffers of the
constant AXI outputs among them). The unbuffered ports are scan_in and
scan_out, which the scan stage connects after placement has buffered the
inputs. Both need a run from synthesis or placement.

Own scripts
===========

On the final database of the sign-off run (``ECO=0``):

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - scan shift
     - PASS, 16 of 16 chains, 19,294 flops and 3 lockup latches (5 min 14 s)
   * - four-state
     - PASS
   * - hold-cell area
     - 4.01% (660.0 of 16,460.0 um2, 9,053 cells), PASS
   * - SLVT share
     - 4.13%, PASS
   * - insertion delay at SS
     - clk_sb 439.3 ps, clk_rec 394.8 ps (limit 350, missed); clk_ed 312.1 ps
   * - mean insertion, clk_sb against clk_rec
     - 31.2 ps (limit 40, met)
   * - skew
     - clk_sb 136.6 ps at SS, 119.6 at TT, 111.6 at FF (limit 80, missed); clk_rec 49.7, clk_ed 54.2, clk_ring 24.4 ps at SS

The hold report of the same run, before any ECO::

   func  FF hold worst    -77.4 ps, total    -8830.5 ps, 1026 endpoints below zero
   func  SS hold worst    -53.8 ps, total    -1069.0 ps, 73 endpoints below zero, setup worst    -73.0 ps
   shift FF hold worst    -45.6 ps, total     -897.0 ps, 144 endpoints below zero

What was not run
================

- No layout after the ECO stage exists, so the sign-off command has not
  checked the ECO stage's repairs. Their figures above are the stage's own,
  on the extracted wires with no wire on the new nets.
- ``make signoff`` was not run from a clean checkout. The stages were run one
  by one with ``make -f flow/flow.mk``, and the sign-off run, scan shift,
  four-state check and timing targets separately on the same database.
- The 20 unbuffered scan ports and the shared tie net were found by this run
  and are not fixed.
