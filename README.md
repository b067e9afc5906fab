# sbuf: decode-ahead syntax buffer

`sbuf` is the syntax buffer of one decoding pipe of an 8K video decoder. It takes
syntax elements from the entropy cluster on four ingress lanes, packs each block
into a bit-packed record, appends the records to per-row chains of 2-kbit segments
in eight SRAM banks, writes every complete segment to a ring in DRAM over an AXI4
master, and serves any row back, out of order, on four refill ports through a pool
of unpack engines that decode one element per core cycle each. It is one flat
block in ASAP7 at 1066.7 MHz with 11 SRAM macros, four clocks (`clk_sb`,
`clk_rec`, `clk_ed`, `clk_ring`), two modes (`func`, `shift`) and three corners.

<img src="runs/r28_layers.png" width="420" alt="routed sbuf, run 28: macros, standard cells and M7">

The picture shows run 28's layout after its third ECO round (`make
picture-layers`), which misses setup at sign-off: the ten tall
SRAM macros along the south edge and the row index above them in dark grey,
the standard cells in light grey, and the M7 wires in red.

The design is **not signed off**. Five defects found at the ports were
mended in the RTL after
52c8245: a ring frame lost at the ring reset's release, a row not open
within 64 clk_sb under load, a row number lost at rst_ed_n, slow reads of
rows from the ring, and reset assertion reaching running logic through one
flip-flop or none (7bc0619 to 380960d), and f005311 keeps an element that
transfers at the first clk_ed edge after rst_ed_n falls. The bench passes
with a test for each of the first four and for the last, and the reset
phase simulation covers the fifth; each failed on the RTL before its mend.

Run 28 is the first layout of the present RTL to reach the sign-off
command (`runs/r28_signoff.rst`). After the ECO stage and two last ECO
rounds it gave `SIGNOFF FAIL sbuf (not signed off): 26 passed; failed:
slack`: setup -6.8 ps at SS on five clock-gate enables of the segment
allocator, which the second round had sized to +5.1 ps before its route,
and hold -20.9 ps at FF on two SRAM write-data inputs, which the second
round's slew splits had left short of the SRAM's hold time. Electrical (no
pin over the slew limit), clocks (clock slew 40.4 ps at TT), routing, DRC,
LVS, IR drop (2.43%), power (123.6 mW), the gate-level bench (24 of 24),
crossings, equivalence and the function checks passed. A third ECO round
(eca7f56) buffered the hold endpoints and sized the allocator paths to
+5.3 ps in its own timing; its route rerouted the 793 nets on every cell
whose master it changed, 263 of them for threshold swaps alone, and
sign-off then read hold met at every corner but setup -13.7 ps at SS on 23
of those allocator paths (TNS -101.8 ps). The verdict on that layout is
`SIGNOFF FAIL sbuf (not signed off): 25 passed; failed: gatesim, slack`:
the gate-level bench also failed its `reset_sb` run at two of four seeds
(see Known weaknesses), which had passed on the second round's netlist.
The timing targets
on that layout: clk_sb insertion 369.2 ps at SS (limit 350; run 23: 434.7)
and clk_sb skew 87.7 to 90.6 ps (limit 80; run 23: 149.6), both still in
`signoff/pending`; clk_rec insertion, 300.9 ps, now meets its limit. The
layout figures in the integration notes are of run 28.

The paragraphs below tell how the layout of the present RTL came about.
Run 24 laid the mended RTL out to global route
(`runs/r24_rtl_mends.rst`) and read setup -479.9 ps there, every failing
path on a bank's read data. Synthesis had mapped the read crossbar's first
level to gates that pair banks from across the macro row, and the first
level is now built by the channel that the banks' pins face
(`sbuf_read_select`, 5c9f2db; the bench figures are unchanged). Run 25 took
that RTL to the ECO stage (`runs/r25_read_crossbar.rst`): no global-route
overflow, setup -44.35 ps after the global route's repairs, the detailed
router's passes ending with 0 violations, and setup -78.5 ps and hold -84.6
ps on the extracted routes, which the ECO stage's sizing and useful skew
took to +0.08 ps of setup, with hold at -51.49 ps for the last rounds.

Run 26 laid out the RTL with every mend (`runs/r26_all_mends.rst`):
98,770 cells, no global-route overflow after 15 extra iterations, setup
-120.29 ps after the global route's repairs, 0 violations after detailed
routing, and setup -149.6 ps and hold -93.5 ps on the extracted routes. The
misses are on the read path, which the ECO stage took only to -94.17 ps
(hold -83.21 ps), so the run was stopped before the ECO's routes and
`make signoff`. The cause is where the first-level gates stand. In runs 25
and 26 alike, the gates of every channel group lie together at the bottom
of the three middle channels (x = 105 to 181 um), so the channel split of
5c9f2db changed the netlist but not the placement. Every read net runs from
its bank's pins to that cluster, and the macros leave only M6 for a
horizontal crossing above them, so the nets that detour leave their
channel, run along the top of the macro row and enter another channel. In
run 26 the read nets were routed 1.71 times their half perimeter (run 25:
1.49), and one of them, 376 um for 58 um, costs 401 ps at SS
(`runs/r26_read_nets.png`).

Runs 27 and 28 lay out the same RTL and were judged at the global route
(`runs/r27_r28_read_buffers.rst`). Run 27 fixed each first-level gate in
its own channel: the read nets became short, but the channels' 3,200
first-level outputs then cross the macro row to the second level, and the
global route was still over capacity in its 39th of 40 extra iterations.
Run 28,
the flow now, gives each bank read pin a buffer of its own at the top of
the pin's channel (`flow/floorplan.tcl`), so the macro drives only a net up
its own channel: no overflow after 5 extra iterations (run 26: 15), 29.81%
of the routing resources (run 26: 32.77%), and setup -39.85 ps after the
global route's repairs (run 26: -120.29 ps). Its detailed router ended
with 0 violations on 1,157,878 um of wire (run 26: 1,244,846 um); on the
extracted routes setup is -43.4 ps, on the allocator rather than the read
path, and hold -61.0 ps (run 26: -149.6 and -93.5 ps), and the ECO stage's
sizing and hold buffers left setup at +4.68 ps and hold at -11.11 ps with
7,468 nets to route again (`runs/r27_r28_read_buffers.rst`).
The paragraphs below describe the runs of the RTL at 52c8245 and earlier.

The latest complete run is run 23 (`runs/r23_last_eco_round.rst`): run
22's route taken through two last ECO rounds, which time the routed wires
as the sign-off command extracts them, at the stage inputs of 6cc2c81. The
sign-off command gave `SIGNOFF FAIL sbuf (not signed off): 26 passed;
failed: electrical`: setup (+4.8 ps at SS), hold (+1.4 ps at FF), clock
slew (37.1 ps at TT, limit 60), IR drop (VDD 1.549%, VSS 1.761%), routing,
DRC, LVS, the gate-level bench (24 of 24) and crossings pass, and one pin
is over the slew limit at SS (_099253_/A2, 323.7 ps, limit 320), listed in
`signoff/pending`. The project's scripts: views, scan shift and four-state
pass; the timing targets fail on clk_sb insertion (434.7 ps at SS), clk_rec
insertion (381.8 ps) and clk_sb skew (149.6 ps), which three attempts have
missed and which stay in `signoff/pending`. Run 22 is the release run of
Release 1.0 (section Release 1.0).

Run 13 gave the detailed router its full pass count on run 12's global
route for the first time: 38,807 violations after the first pass,
5,884 after the second and 4,486 after the third, each pass 56 to 81
minutes, before it was stopped for the next rebuild. The clock tree's leaf
clusters, the restitching of the scan chains along the tree's leaf nets and
the power grid have changed since run 12. Run 14 rebuilt the design with
them to the global route: 5,454 hold buffers at the tree against 9,202, no
overflow, and setup -40.30 ps against -54.15 on global-route parasitics
(`runs/r13_route_convergence.rst`, `runs/r14_rebuild_to_global_route.rst`).

Run 15 took run 14's global route into the detailed router: 40,865
violations after the first pass and 6,532 after the second, about as in run
13. A stopped route stage saves nothing, so the router now runs in stages
whose results are saved: `droute` runs the first pass and `repair` goes on
in hops, each in a process of its own (see Using the repository).
The first repair hop on run 15's first pass stopped at pins without an
access point (DRT-1231) in each of its attempts, so the default flow still
runs the router's own schedule in one stage. The clk_sb tree has a designed top level (`flow/cts_trunk.tcl`),
which on run 14's placement took the latest register clock pin at the tree
stage from 413.7 to 376.1 ps; no routed database has it yet
(`runs/r15_route_in_hops.rst`, `doc/spec.rst` section Clock tree).

Runs 16 and 17 took the designed tree through the tree stage's repairs and
the global route: the clk_sb and clk_rec means at 324.2 and 324.0 ps at SS,
4,311 hold buffers at the tree, no overflow, setup -55.03 ps on
global-route parasitics (run 17, a clean clone of c6cea13). The repair hops
now route again the nets whose saved wire runs along a pin across a gcell
line (`flow/route_prescan.py`), and the first hop on run 15's first pass
then finished its check pass. Run 17's first pass left 40,527 violations,
and a trial with SDFHx2 scan flops 6,276 after the second pass; read by
cell, 41% of them lie at four multi-input AND-OR and OR-AND gates, mostly
as M2 end-of-line keep-out between one gate's own pin wires
(`runs/r16_designed_tree_routed.rst`).

Run 19 keeps those gates (AO222, OA222, OA33, AO33, AO221 and AO32, every
drive strength) out of mapping and every later stage: their five or six
input pins are single M1 tracks side by side within two or three M2
tracks. From a clean rebuild, the detailed router's first pass left 34,136
violations (run 17: 40,527), its second 4,216 (run 18: 6,276) and its
third 2,704, fewer than any earlier run after as many passes. The cost: 97,796
synthesized cells against 91,981, placed setup -21.0 ps against -6.7, and
a clk_sb tree 22 ps later at the tree stage (mean 346.5 ps at SS). The
router's own schedule was stopped in its fourth pass
(`runs/r19_complex_gates_excluded.rst`); run 20 let it run to its end.

## Targets and results

Figures come from the runs named, on the commit given there; `runs/runs.rst`
lists every run. "Not measured" means no run has produced the figure yet.

| target | limit | measured | run |
|---|---|---|---|
| ingress rate | at least 3.96 elements per clk_ed cycle | 4.0 (3.9977 at worst over seeds 1 to 4) | function checks on 29c0899; seeds run by hand on its bench |
| refill rate | at least 0.99 elements per clk_sb cycle per busy engine | 0.9961 (0.9960 at worst over seeds 1 to 4); rows read back from the ring with every segment spilled: 0.972 with four engines on 33-bit codes, 0.9995 with one, 0.999 with four on workload codes (run `spill`) | function checks on 29c0899 |
| resident-row latency | at most 12 clk_sb cycles (plan 8) | 10 (10 on seeds 1 to 4) | function checks on 29c0899 |
| mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30, 3 others proved equivalent), 80% (16 of 20) on 5c9f2db, whose new unit changed the draw; on d24145e 96.7% (29 of 30) and 80% (16 of 20) | CI dry run on 5c9f2db (6 passed, 0 failed) |
| RTL coverage | 90% of lines and of branches | 99.68% lines (1,854 of 1,860), 99.14% branches (811 of 818) | function checks on 29c0899 (CI dry run) |
| synthesized cells | 100,000 ceiling, with about 93,000 planned at NUM_ENGINES = 4 (corrected from the early estimate of 50,000, see below) | 98,622 without macros for the present RTL (run 24); 97,796 without macros with NUM_ENGINES = 4 and the six gate families of crowded pin access kept out of mapping (run 19); 92,915 with them, 83,536 without buffers and ties (run 12, the same count in run 10) | runs 12, 19 and 24 |
| die area | at most 60,520 um2, the outline at RTL freeze (54% utilization at 1.4:1) | 59,338 um2 (287.280 x 206.550 um) for the present RTL's floorplan (run 24); 59,049 um2 (286.632 x 206.010 um), core 56,940 um2, on the routed database (run 12: 58,286 um2) | runs 20 and 24 |
| floorplan | 54% utilization, 1.4:1, pins and macros as planned | 52.5% after scan, 1.399, every item of the check passes | run 07 |
| scan | 16 chains within one flop | 16 chains of 1,205 to 1,206 flops, 3 lockup latches, 32 scan port buffers; stitched again along the tree's leaf nets, 2,631 SI hops between leaf nets (14,256 before), and 5,454 hold buffers at the tree against 9,202 in run 12 | runs 12 and 14 |
| placed setup at SS, func | within about 5% of the period | clk_sb -6.7 ps (0.7%, 3 endpoints), other clocks met, with ideal clocks after scan stitching (run 12: -27.8 ps) | run 14 |
| global-route overflow | none | 0 (33.40%) for the present RTL after 32 extra iterations of the router, with setup -479.9 ps on the bank read data (run 24); 0 (30.26% of the resources) on the new grid, whose straps take 4% of M3 and M5 | runs 14 and 24 |
| setup and hold after global routing, SS and FF | no negative slack | setup -40.30 ps (the flow's bound on scan_out[11], 82 endpoints, TNS -721.7 ps), hold -91.83 ps before the ECO stage, on global-route parasitics (run 12: -54.15 and -64.32 ps) | run 14 |
| detailed routing | no violation | 0 router violations after the route stage (run 28: 33,234 after the first pass, 3,895 after the second, 0 at the end, 6,385 s at 14 threads, peak 46.4 GB), the ECO route (12,203 to 0 in seven passes, 4,981 s) and the three last ECO rounds' routes (2,871, 1,650 and 3,001 to 0, about an hour each, peak 47.8 GB); the sign-off routing, drc and lvs checks pass (run 28 after its second round; routing and lvs after its third) | run 28 |
| setup and hold after routing, every mode and corner | no negative slack | missed: setup -13.7 ps at SS in func on 23 clock-gate enables of the segment allocator (TNS -101.8 ps), +126.6 ps at TT and +180.5 ps at FF; hold met, +3.5 ps at FF, +8.7 ps at TT and +11.3 ps at SS in func and shift (`runs/r28_hold_report.txt`); after the second round setup -6.8 ps and hold -20.9 ps at FF | run 28 |
| insertion delay at SS | 350 ps, clk_sb and clk_rec within 40 ps | clk_sb 369.2 ps at most at the register pins (missed), clk_rec 300.9 ps (met), means 320.7 and 284.6 ps, 36.1 ps apart (met); clk_ed 301.1 ps and clk_ring 199.8 ps at most (met); run 23: clk_sb 434.7 ps, clk_rec 381.8 ps | run 28, `runs/r28_clock_insertion.txt` |
| skew in each domain | 80 ps at the register pins | clk_sb 87.7 ps at SS, 88.6 ps at TT and 90.6 ps at FF (missed; run 23: 149.6, 131.8, 130.4); clk_rec 36.5 ps, clk_ed 56.2 ps and clk_ring 42.2 ps at SS (met) | run 28, `runs/r28_clock_insertion.txt` |
| hold cells | 10% of standard-cell area | 3.15% (7,333 cells, 534.6 um2); by the class of the endpoints they serve, functional 2,452 (1.05%), SRAM inputs 1,750 (0.75%), ports 1,539 (0.66%), scan SI 1,465 (0.63%), clk_sb to clk_rec 127 (0.05%), lockup latches none | run 28, `scripts/cell_mix.tcl` |
| SLVT share | 32% of cells | 4.10% (4,530 of 110,590 cells) on the final database | run 28 |
| clock slew at TT | 60 ps (sign-off `clocks`) | 40.43 ps at worst, no pin over (run 23: 37.1 ps) | run 28 |
| signal slew and capacitance | 320 ps, the Liberty capacitance limits | no pin over at any corner, no capacitance miss (sign-off `electrical`, 13 of 13); run 23: one pin at 323.7 ps | run 28 |
| static IR drop | 3% per rail | VDD 2.44% (17.0 mV), VSS 1.77% (12.4 mV) with each bump's pad feeding its straps along the 16 um under it (met; run 23: 1.549% and 1.761%) | run 28 |
| power | no limit | 123.6 mW at TT on the workload run (run 23: 122.4 mW) | run 28 |
| model check | no error or deadlock in 5 minutes a model | 4 passed, 0 failed | `make model`, see `model/FINDINGS.md` |
| scan shift through every chain | every chain shifts its pattern | 16 of 16 chains (19,294 flops, 3 lockup latches) on the final database | `make scan-shift`, run 23 |
| four-state simulation | no control output unknown after reset | PASS (20,624 checks) | `make four-state`, run 23 |
| gate-level bench | every bench run passes on the final netlist | 23 of 24 items on run 28's third-round netlist (missed: `reset_sb` at seeds 1 and 2, see Known weaknesses); 24 of 24 on its second-round netlist and on runs 21 to 23's | sign-off runs 21 to 23 and 28 |

The plan's early estimate of 50,000 cells was corrected to the measured count,
not met by cutting or padding the design. Synthesis gave 92,915 cells in runs
10 and 12 at `NUM_ENGINES` = 4, the smallest legal value, so the engine count
stays at 4 and the plan now states about 93,000 cells, 93% of the 100,000-cell
ceiling. Run 12's synthesis report gives the units: the four unpack engines
22,748 cells, the four packers 16,880, the spill and fill engine 10,503, the
bank array 10,000, the row index 9,149, the four ingress FIFOs 7,552, the
segment allocator 6,627, the four refill ports 5,404, the dispatcher 2,186,
the registers and ring node 896, and the reset synchronizers and top level 36.
Flattening then adds 932 buffers and 2 tie cells. Since run 19 the mapper
may not use the AO222, OA222, OA33, AO33, AO221 and AO32 gates, whose pin
access the detailed router could not clear; the same RTL then gives 97,796
cells, 98% of the ceiling. The routed design of run 12
has 16,779 um2 of standard cells and 14,747 um2 of macros, so 54% utilization
at 1.4:1 with the 2.16 um core margin gives a die of at most 60,520 um2. Run
12's die of 58,286 um2 lies inside it.

What is closed: the RTL at full size passes all twelve bench runs, reaches
99.68% of lines and 99.14% of branches and catches 27 of 30 mutants and 16 of
20 in control (5c9f2db), the Murphi models pass, the placed design meets the floorplan
and scan targets, and the global and detailed routes are clean. On run 28,
the layout of the present RTL, the sign-off command passes 26 checks after
the second ECO round, among them hold at SS and TT, electrical, clock slew,
IR drop, routing, DRC, LVS, the gate-level bench and crossings, and after
the third round hold passes at every corner. The scan shift, four-state and
timing-target scripts each pass on the final database where their targets
are met and are seen failing on a bad input (run 23 is the last run where
scan shift and four-state ran on a final database). What is open: setup on
run 28's allocator paths into the segment links' clock-gate enables (-13.7
ps at SS after the third round), clk_sb insertion delay (369.2 ps) and
clk_sb skew (87.7 to 90.6 ps) (see Known weaknesses and `signoff/pending`).

## Release 1.0

Release 1.0 is commit c6ee4e9 with the records that follow it; run 22 is its
release run (`runs/r22_release.rst`). It is **not signed off**: the
sign-off command's verdict on run 22 is `SIGNOFF FAIL` with 22 checks
passing, and `signoff run signoff/sbuf.toml --release` on the same results
gave `SIGNOFF FAIL sbuf (not signed off): 22 passed; failed: gatesim,
crossings, ir, slack, clocks, electrical`, where gatesim and crossings failed
only on pending rows that this release removes. Passing: bench, coverage, mutants,
design, equivalence, gate-level bench (24 of 24), crossings, structure,
placement, grid, macros, routing, DRC, LVS, power, corners, parasitics,
constraints and the record; the project's views, scan shift and four-state
checks. Open: setup -9.8 ps and hold -2.8 ps, clock slew at 16 pins, signal
slew at 28 pins, VSS IR 3.147%, clk_sb and clk_rec insertion and clk_sb
skew, each with its row in `signoff/pending`; the known weaknesses below
stand. To rebuild the views, run `make signoff` (or `make finish`, then
`signoff run signoff/sbuf.toml` for the parasitics, then `make views`); they
appear in `build/views/`. Later work keeps this design buildable.

## RTL freeze

The RTL was frozen at 416206c. It changed at 7bc0619, 9e2b570, 0b61257,
2b3449d and 29c0899 for the five defects above, each shown by a failing test
that its commit message names, and at 5c9f2db for the layout: run 24's
report put every failing path on the bank read nets, and the read
crossbar's first level is now built by channel (the bench figures did not
move: ingress 4.0, refill 0.9961, latency 10, coverage 99.68% and 99.14%).
It changed again at the commit that keeps an element transferring at the
first clk_ed edge after rst_ed_n falls, which run `reset_ed` shows failing
before it (ROW_ABSENT for a row whose ROW_START transferred at that edge).
A later change to `rtl/` needs a reason from
a report, a review finding or a failing test, named in its commit message.

## Known weaknesses

- ring_out is not straight from a flip-flop in the first clk_ring cycle
  after the ring node leaves reset: it then selects a holding register,
  because a header sampled at the first edge after rst_ring_n rises is only
  parsed at the last reset edge. The select is the ring reset, which changes
  on clk_ring edges only, so the flow's constraints drop the paths from
  test_mode and rst_ring_n to ring_out that exist only through the reset's
  test_mode bypass.
- The 44-cycle bound on a row's opening (specification, Row-index pipeline)
  assumes that the lane's packer is idle when the ROW_START arrives. Right
  behind a ROW_END the packer first writes the end word, its padding and the
  close, through the bank arbiter, and that tail is not bounded there.
- The bench's test of that rule (run `collide`) loads the row index with
  ports asking back to back for absent rows and with ROW_STARTs that wait
  for numbers still in use. A load of long rows of 33-bit codes on the
  other lanes alone, while they are read, did not open a row late in
  a short run on the RTL before the mend, so it is not the test.
- The reset phase simulation models the assertion of each pin, not its
  release, and draws its random values from one seed a point, so a pass is
  a sample over 20 points and not a proof.
- Run `reset_ed` lets rst_ed_n fall at four phases of the clk_ed cycle
  before the edge where a ROW_START transfers, on the bench's 0.1 ns grid
  in a zero-delay simulation, so every phase behaves alike there. The model
  closes a lane's row at the first clk_ed edge that sees the pin low, so a
  fall exactly on an edge is not modelled, and the case runs only at the
  bench's NUM_ENGINES of 4.

- The repair hops stopped at pins without an access point (DRT-1231) in
  run 15; with `flow/route_prescan.py` the first hop's check pass on run
  15's first pass then ran to its end (32,860 violations, 53.7 minutes,
  46.3 GB), but its repair passes were lost with the machine, so no hop has
  yet been seen to lower the count. Before that change: the repair hop of
  run 15, started on the saved first pass of run 14's global route, stopped
  its check pass with DRT-1231 (a pin without an access point) at six flop D
  pins whose nets had wires, both with the stored access points and with
  pin access run again. With those six nets unrouted it stopped at a
  seventh pin, and with seven at an eighth, so unrouting finds a pin or two
  an attempt. Pin access took about 6 minutes and the check pass
  about 5.5 minutes per tenth, so a hop costs about an hour, as much as a
  full pass, before its first repair.

- The ECO stage repairs setup by sizing and threshold swaps, then gives each
  endpoint still failing a later clock, one BUFx2 SLVT in front of its
  register's clock pin a round for up to three rounds, where the paths that
  the register launches keep 40 ps of setup slack and its inputs 25 ps of
  hold slack, and never at a register with a port in its fan-in or fan-out
  (`flow/eco_skew.tcl`). Hold is repaired by its own rounds of BUFx2 RVT
  buffers in front of the failing pins, and slew and capacitance by sizing
  drivers up and splitting the nets still over the limit
  (`flow/eco_electrical.tcl`). It times everything on the extracted wires,
  with no wire on the new nets. The resizer's buffering and design repair
  are not used: with the incremental global route started they stop on a
  net whose guides no longer reach its pins (RSZ-0074), and with the edits
  made before it starts the resizer's setup repair crashed in the global
  router's callback (signal 11 in `GlobalRouter::addDirtyNet`), both on
  trials of run 20's route. Its hold repair, which routes the grid again for
  each buffer, had not finished in 30 minutes in the global-route stage nor
  in ten on a routed database. A failing hold pin whose setup slack is under
  30 ps keeps its violation (9 pins in run 21's ECO stage), and so does a
  failing output port. The global reroute of the touched nets stops after
  five congestion iterations and leaves its overflow to the detailed router.

- The last ECO round (`extract_eco`, `fix`, `fix_route`;
  `flow/fix_round.tcl`, `flow/route_round.sh`) reads the ECO route with its
  wires extracted as the sign-off command extracts them, with the kit's via
  resistances (`flow/extract_vias.tcl`; the route stage's extraction,
  without them, read -65.1 ps where sign-off read -9.8 ps on run 22). On
  run 22's ECO route the SPEF it wrote was byte for byte the sign-off
  command's, and the flow's timing on it read the sign-off figures. The
  round first swaps thresholds for setup and hold (`flow/eco_threshold.tcl`),
  which keeps every wire, since the kit's R, L and SL flavours of each of
  its 212 cells differ only in the names of their implant obstruction
  layers. It then moves registers far from their leaf buffer to a nearer
  leaf of the same clock gate or port whose clock arrives within 8 ps,
  sizes up the other leaf drivers over the clock slew limit, repairs what
  setup is left by sizing, hold by a buffer in front of the pin nearest the
  endpoint on its worst hold path whose setup slack is at least 32 ps, and
  slew 10 ps inside the limit by sizing drivers and splitting nets, and
  routes only the nets on cells that it added, moved or sized. A round that
  touches no net keeps its database without routing. The clock slew is
  judged at the worst of the three corners, which is at least the TT figure
  that sign-off judges, since the timer's per-corner slew report does not
  reach a variable. Each route walks the whole die (60 minutes for 187 nets
  in run 28, peak 47.8 GB).
- The threshold round (`extract_fix`, `fix_vt`; `flow/fix_vt.tcl`) reads
  the last round's route, extracted again, and meets setup and hold by
  threshold swaps alone, so nothing is routed after it and its timing is
  the routed timing. A round's new wires have no parasitics in its own
  timing, so a routed round's figures move with its route (run 28: the
  second round's sized allocator paths went from +5.1 to -6.8 ps, and the
  third round's, with 263 threshold swaps among 279 sized cells routed
  again, from +5.3 to -13.7 ps). What swaps cannot mend stays in the
  round's log for sign-off to judge. Setup swaps speed up the largest cell
  delays of a path, and hold swaps slow down the cells nearest the
  endpoint whose setup slack keeps 12 ps over the cell's delay; registers,
  clock cells and macros are never swapped.
- The scripts of run 28's rounds, `flow/fix.tcl` and `flow/fix_route.sh`
  (its first round) and the `fix2` and `fix3` stages of `flow/flow.mk`,
  run at 7c380dc and are no longer part of the flow.

- The ECO stage's detailed routing runs in a process of its own
  (`eco_route`), without the timing data or the extracted wires, and by
  default keeps the wires of every net that the ECO stage left alone and
  routes only the touched nets (`ECO_REROUTE=touched`). The fallback,
  `ECO_REROUTE=all`, removes every signal wire and routes all nets again from
  the global routes: in run 11 that took 66 minutes, peaked at 42.0 GB on 14
  threads and left 39,909 router violations, about as many as the route
  stage's own first pass, so it is a second full pass of the detailed router
  rather than an ECO. On run 21's converged route the touched-net mode
  routed 7,537 nets to no violation in seven passes (76.9 minutes, peak
  47.3 GB), since each pass still walks the whole die. The routed wires are
  extracted in a stage of their own (`flow/extract.tcl`): extraction
  rewrites the wires in memory, and when the ECO stage wrote them back its
  router found 2.8 million violations on them (run 21's first attempt).

- After the ECO stage of run 22, 28 pins were over the 320 ps slew limit at
  SS (worst 347.5 ps), against 236 in run 21; the stage's own timing, on
  the route stage's wires without via resistance and without wires on its
  new nets, had left 14. Run 23's two last ECO rounds left one pin over
  (_099253_/A2 at 323.7 ps), which their own timing had read under the
  limit before their reroute. The later rounds now judge slew 10 ps inside
  the limit, and on run 28's second round the sign-off command found no pin
  over it.
- A later ECO round's slew split can undo hold that the round itself reads
  as met: it times the driver's net with its old extracted wire and the new
  net with none, so the slow edge that the split removes is still in its
  figures. On run 28 the second round's splits in front of two SRAM
  write-data inputs left them 20.9 ps short of the SRAM's hold time at FF
  on the routed wires, and the third round buffered them. The third round
  split one net, whose five sinks had over 330 ps of hold slack.
- The gate-level bench's `reset_sb` failed at seeds 1 and 2 on run 28's
  third-round netlist (all four lanes' bench queues out of step at the
  clk_ed edge 12 or 20 ps after rst_sb_n falls in the test-mode phase,
  where the reset bypass takes the pin straight to the logic), and passed
  on the second-round netlist, which the equivalence check finds equal in
  function. The cause has not been traced; it stays a listed miss.
- The last rounds' slew step walks the pins over the limit in the timer's
  order, so two runs with the same inputs can give the same split buffers
  other names (run 28's second round, run twice: `split_fix2_1` and
  `split_fix2_2` swapped), and the ECO stage, run twice, wrote one net's
  route guides in another order. The edits are the same, but a rebuild from
  a clean checkout does not give a byte-identical database, and its
  router may then take other wires.

- The gate-level `collide` miss on run 20's final netlist (ROW_ABSENT for
  row 189 from random start 1) has a likely cause from reading the RTL and
  the bench, not yet confirmed by a trace: the bench calls a row present
  once 32 elements have been accepted on its lane after its start
  (`SETTLE_ELEMENTS` in `tb/sbuf_tb.sv`), and the design can hold exactly 32
  there, 17 in the ingress FIFO and 15 in the packer, while the row's start
  still waits at the packer's queue head for its one-cycle issue slot, which
  engine operations, other packers and the eviction scan can take for tens
  of cycles while the free count stays below the low watermark. A row asked
  for then is still free and the take is refused. No state element without
  a reset was found that could cause it: the row states and the index SRAM
  are written by the sweep after every reset. The random initial state also
  moves the bench's own random draws (the first collide step starts at
  2,027.1 ns on the final netlist and 2,053.3 ns on the synthesized one from
  the same seed), so the same start does not give the same traffic.

- The kit's clock-gate view conditions the ICG's CLK to GCLK arc on
  `ENA + !ENA * SE`, so OpenSTA drops the arc wherever scan_en is held at 1
  and leaves every register behind a gate unclocked in shift. The project's
  timing sessions and the hand-off views therefore read a run-time copy of
  the kit's sequential Liberty without that condition, as the sign-off
  command times them. With it the project's hold report agrees with the
  sign-off command on run 12 in both modes at every corner (shift at FF
  -2.4 ps at one endpoint; the stock view gave -7.1 ps at 21).

- The detailed router's memory grows with its progress, to 42 to 45 GB on
  this 47-GB machine at 8 or 14 threads, so nothing else heavy may run
  beside it. Two allocator settings left it unchanged or slowed pin access
  more than four times (run 13), so it is held data; its cause inside the
  router is not known. In run 13 the first three passes took 58, 81 and 56
  minutes on 14 threads and left 38,807, 5,884 and 4,486 violations; with
  the crowded gates kept out of mapping, run 20's schedule took 85.8
  minutes to no violation, peaking at 47.8 GB with the 16 GB swap file in
  use.

- The global router keeps only the clock trees' inner nets on the clock
  layers (M4 to M7); leaf nets are routed like signal nets. In run 11, 61.6%
  of the leaf clock wire lay on M2 and M3, which slows the leaves' edges
  (clock slew in the `clocks` check) and adds to the insertion delay. No
  command of the installed OpenROAD gives one net its own layer range
  (`create_ndr` sets width and spacing only).

- Static IR drop missed 3% on both rails in run 10 (VDD 3.44%, VSS 5.48%),
  with feed points at the assumed bump array (pitch 50 um, VDD from 25,25 um,
  VSS from 50,50 um, one point on each M9 strap under a 16 um pad,
  `scripts/power_sources.tcl`): the 10.8 um mesh put 40 VDD but only 24 VSS
  points under the pads. After run 12 the grid has M5 straps of 0.216 um
  (was 0.12) and a mesh at 10 um, which gives 48 VDD and 40 VSS points; on
  run 12's placement OpenROAD's grid analyzer, with bumps every 50 um, read
  0.82% and 0.70% against 1.82% and 1.70% for the old grid, and the global
  route on that placement kept no overflow. On that grid the sign-off
  command read VDD 2.50% and VSS 3.147% (runs 20 and 22) with one feed point
  on each strap at the pad's centre. The pad joins the strap along the 16 um
  under it, and with feed points every 2 um along that length the same
  command read VDD 1.549% and VSS 1.761% on run 22's route. The figure rests
  on that contact; integration notes, section Power and static IR drop.

- Up to run 11, synthesis tied every constant to one TIELO cell
  (`hilomap -singleton`), whose net reached 107 pins and gave the worst slew
  of the electrical check (1.379 ns in run 11), and the scan stage left 20
  scan ports meeting a flop or the scan_out gate with no buffer. Since
  2f8eb4d placement gives each constant input a tie cell of its own
  (`repair_tie_fanout`, 143 tie cells on run 10's placement, at most 2 pins
  a net) and the scan stage puts a buffer beside every scan port (32 of
  32). In run 12, the first full run with both, neither shows in the
  electrical check.

- The draw on 5c9f2db (CI dry run) leaves seven mutants: two in the
  packers, `push_seg_q[1]` stuck at 1 in `push_seg_q <= tail_seg` (packer
  3) and `tail_valid` stuck at 0 under `if (ri_gnt)` (packer 2), and five
  that the draw on 29c0899 also left, below. The two packer mutants change
  a register only in cycles where nothing reads it, so no test can catch
  them: `tests/formal/packer_mutants/run.sh` proves that by k-induction on
  the packer alone (every input free after reset), and fails on shadows
  that differ where the registers are read (`make packer-mutants-bad`).
  That the spill engine and the allocator read those outputs only with
  sp_push or a grant is read from the RTL, not proved (*Design review*,
  section Surviving mutants).
- Six mutants of the sign-off draw survived on 29c0899 (CI dry run, 29 of
  30 and 15 of 20 caught). Control mutant 90, the test_mode bypass of the
  clk_ed FIFO reset, is now caught by run `reset_sb`, which asserts
  rst_sb_n with test_mode high (16 of 20 on d24145e). The other five are
  not caught by any test: an engine's
  `win_count[2]` stuck at 0 (the count never passes 3), the fill pointer's
  reset value 4 (no engine index reaches it, so the pick is the same) and
  the row index's `!sweeping` stuck at 1 (no client can ask during the
  sweep) change nothing that is reachable after reset; `scan_held` stuck at
  0 only costs the eviction scan a step, which the documents leave free;
  and an engine's `run_next` stuck at 1 in its fill-buffer request is
  argued unreachable from the row's word count. These are structural
  arguments, and none is proved.
- Eviction reads a row-index entry every other cycle while the free count is
  below the low watermark, even when it can free nothing, so the index macro
  draws access power in that state (specification, Idle SRAMs).
- The eviction guard for a done issued right behind an eviction of the same
  row (`p2_done_behind` in `sbuf_row_index`) is reached by no test.
- Six inputs have no edge register: `refillN_rsp_ready`, `axi_awready`,
  `axi_wready`, `axi_arready`, `axi_bvalid` and `axi_rvalid`.
- Ring reclaim advances in row-number order, so a row number that is never
  started stalls it (an integration rule in `doc/integration.rst`).
- With every engine reading filled data at 33-bit codes, the fill buffers need
  2.06 accesses per cycle against 2, about 3% below full rate.
- Rows whose segments line up bank for bank, read in step by several
  engines, can run below the refill rate, because their engines wait on the
  same bank. The rate is promised for the workload and for rows read back
  from the ring (*Ports and registers*, section Rates and latency).
- A packer writes a bank word at most every other cycle since run 05. Its
  worst case needs 0.26 words a cycle, and the ingress rate fell from 4.0 to
  3.9986 on one seed.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/sbuf.toml --only lock,design,bench,coverage` and,
beside it, `--only mutants` with `-j 1`, the flow through synthesis, floorplan,
power grid, placement and scan stitching, the early sign-off run on the placed
database, the floorplan and scan check (`scripts/check_floorplan.tcl`, which
also checks that each bank read pin drives one buffer alone, in the pin's
channel), the
reset phase simulation (`tests/reset_phase/run.sh`) and the packer mutant
proof (`tests/formal/packer_mutants/run.sh`). It ends with a line
`N passed, N failed`. The mutants check runs one bench at a
time because at `-j 6`, beside the flow, the sign-off command once failed to
start one of its own bench scripts ("Text file busy", an error of its runner,
not of the bench), which failed the whole CI run. At `-j 1` it took 2,234 s
on d24145e, where CI took about 37 minutes against the 20 minutes it aims at
(6 passed, 0 failed on a clean clone with an empty HOME, beside a flow run on
8 threads). The longer `reset_ed` run of f005311 took the mutants check to
2,577 s on 8e185c1 (27 of 30 and 16 of 20, beside a detailed route at 14
threads), so CI now takes about 43 minutes; the whole CI was not run again
there, only its parts, each of which passed. On 1c0ff7b, with the read
buffers in the floorplan, the flow to placement (2 threads, beside a detailed
route), the floorplan check and the early sign-off passed again; the checks
of the RTL were not run again, since the RTL has not changed.

| target | what it does |
|---|---|
| `make flow-to-place` | synthesis to scan-stitched placement, in `build/sbuf/` |
| `make finish` | the whole flow to GDS (clock tree, routing, ECO repairs, ECO routing, a last ECO round and the routing of its edits, a threshold round that routes nothing, fill, stream); `ECO=0` streams the routed database without the ECO stages, and `ECO_REROUTE=all` routes every signal net again in the ECO stage instead of only the nets that it changed |
| `make signoff` | rebuilds everything from a clean checkout and runs the sign-off command and the project's own scripts |
| `make model` | the Murphi models of the segment and row life cycle (needs the `rumur` package) |
| `make lint` | Verilator lint of the RTL at 4, 5 and 6 engines |
| `make check-floorplan-bad` | shows the floorplan check failing on a bad floorplan |
| `make scan-shift` | shifts patterns through all 16 chains of a placed database in a gate-level simulation (`DB=` picks the database) |
| `make four-state` | Icarus four-state run of the RTL that fails on any unknown control output after reset |
| `bash tests/reset_phase/run.sh` | asserts each reset pin alone in mid-traffic at phases swept across the clocks that sample it, gives every flip-flop that samples the changing net a random value, and lets each fanout of such a bit resolve on its own, then holds the ports to the bench's checks; on 52c8245 it failed for rst_ed_n and rst_rec_n in clk_sb and rst_sb_n in clk_ed |
| `make packer-mutants` | proves the two surviving packer mutants unobservable at the packer's reads (SymbiYosys, k-induction); `make packer-mutants-bad` shows it failing on shadows that are read wrong |
| `make scan-shift-bad`, `make four-state-bad` | show those two checks failing on a swapped chain and on a register left without reset |
| `make picture-layers` | a picture of the final GDS with the macros, the standard cells and the M7 wires only, in `build/sbuf/sbuf_layers.png` |
| `make views` | the hand-off views in `build/views/` from the final database and the sign-off parasitics (LEF, GDS, netlist, six Liberty models, SPEF, SDC), each read back, ending `views: PASS` or `views: FAIL`; `make views-bad` shows it failing on a broken LEF and a cut model |
| `python3 scripts/port_slack.py` | the least setup (SS) and hold (FF) slack at each interface's ports in `func`, read from the sign-off command's timing tables in `build/signoff/sbuf/timing/func/`, for the integration notes; fails when an interface has no figure |
| `python3 scripts/pin_groups.py build/sbuf/sbuf.lef` | the edge, layer, pin count and extent of each pin group of the LEF abstract, for the integration notes; fails when a group is empty or spans two edges or layers |
| `make timing-targets-bad` | shows `scripts/clock_tree.tcl` and `scripts/cell_mix.tcl` failing on a copy of the routed database with a weakened clk_sb branch, enlarged hold buffers and logic moved to 3.64% after the tree (`DB=` and `SPEF=` pick the database and its SS parasitics) |

A stage is redone only when the content of its inputs changes. Set `THREADS` to
pin the thread count, since runs repeat exactly only at a fixed count.
`NUM_ENGINES` (4 to 6) sizes the engine pool.

Detailed routing runs in three stages. `droute` runs the router with its
own pass schedule up to `ROUTE_FIRST_PASSES` (counted from 0, default 64,
the whole schedule) and saves the routes and the count of violations left.
When a count is left, `repair` goes on with repair passes, which rip up only
the nets at violations, in hops of `REPAIR_HOP_PASSES` passes (default 4),
each hop in an OpenROAD process of its own that reads the last hop's
database, runs pin access, checks every route once and repairs. It stops
when no violation is left or after `REPAIR_PASSES` passes (default 60), and
a stopped `make` goes on from the last finished hop. On run 15's first pass
a hop has not yet got past its check pass (see Known weaknesses), so the
default runs the whole schedule in `droute`. `route` checks antennas and
fills. `ECO_PASSES` stops the ECO stage's router after the pass of that
number, so that a trial reaches the GDS however dirty (runs 11 and 12 used
a single pass in both routing stages). The detailed router peaks at
about 42 GB, so run nothing else heavy beside it.

The project needs these tools, installed on the machine: the `signoff` command
(the project's sign-off, configured in `signoff/sbuf.toml` with the
specification's limits in `signoff/sbuf.limits.toml`), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, SymbiYosys with Yices, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. `make model` also needs
rumur.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, listed in `rtl/files.f` |
| `tb/` | the self-checking bench `sbuf_tb`, its reference model and the SRAM models |
| `tests/` | unit benches, smoke run, lint, and the inputs of the project's own checks (`tests/cases/`) |
| `model/` | Murphi models and their findings |
| `constraints/` | sign-off SDCs by mode, and the flow's SDC |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow/flow.mk` |
| `scripts/` | CI, sign-off driver, floorplan check, clock-tree and cell-mix figures |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, ports and registers, integration notes, design review |
| `runs/` | run table and records, layout pictures |
