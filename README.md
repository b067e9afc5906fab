# sbuf: decode-ahead syntax buffer

`sbuf` is the syntax buffer of one decoding pipe of an 8K video decoder. It takes
syntax elements from the entropy cluster on four ingress lanes, packs each block
into a bit-packed record, appends the records to per-row chains of 2-kbit segments
in eight SRAM banks, writes every complete segment to a ring in DRAM over an AXI4
master, and serves any row back, out of order, on four refill ports through a pool
of unpack engines that decode one element per core cycle each. It is one flat
block in ASAP7 at 1066.7 MHz with 11 SRAM macros, four clocks (`clk_sb`,
`clk_rec`, `clk_ed`, `clk_ring`), two modes (`func`, `shift`) and three corners.

<img src="runs/r20_layers.png" width="420" alt="routed sbuf, run 20: macros, standard cells and M7">

The picture shows run 20's final layout (`make picture-layers`): the ten tall
SRAM macros along the south edge and the row index above them in dark grey,
the standard cells in light grey, and the M7 wires in red.

The design is **not signed off**. The RTL passes its self-checking bench and
is frozen. Run 20 rebuilt the design from a clean clone of 7255df8 to a
converged detailed route: the router's own schedule left no violation
after eight passes in 85.8 minutes on 14 threads, and the stages to a GDS
without the ECO stage took 2 h 23 min. Run 21 took that route through the
ECO stage (5277886), whose detailed route on the kept wires also
converged (seven passes, 76.9 minutes). The sign-off command on run 21
gave `SIGNOFF FAIL` with 19 checks passing: routing, DRC and LVS fail only
on their stale pending rows, which this commit removes, and one
synchronizer stage ahead of a scan lockup latch fails the crossings check
(fixed in the scan stage since, not yet judged). Open are setup (-19.0 ps
at SS, 6 endpoints) and hold (-2.8 ps at FF, 4 endpoints), signal and
clock slew, the clk_sb and clk_rec insertion delay and the clk_sb skew,
and VSS IR drop (3.15% against 3%); on run 20's netlist one gate-level
bench start failed (`runs/r20_converged_route.rst`). Every open item
stands in `signoff/pending`.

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
| ingress rate | at least 3.96 elements per clk_ed cycle | 4.0 (3.9986 at worst over seeds 1 to 4 with random initial state) | function checks on f3a28ce; seeds in run 05 |
| refill rate | at least 0.99 elements per clk_sb cycle per busy engine | 0.9961 | function checks on f3a28ce |
| resident-row latency | at most 12 clk_sb cycles (plan 8) | 10 | function checks on f3a28ce |
| mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30), 80% (16 of 20) | function checks on f3a28ce |
| RTL coverage | 90% of lines and of branches | 99.78% lines, 99.24% branches | function checks on f3a28ce |
| synthesized cells | 100,000 ceiling, with about 93,000 planned at NUM_ENGINES = 4 (corrected from the early estimate of 50,000, see below) | 97,796 without macros with NUM_ENGINES = 4 and the six gate families of crowded pin access kept out of mapping (run 19); 92,915 with them, 83,536 without buffers and ties (run 12, the same count in run 10) | runs 12 and 19 |
| die area | at most 60,520 um2, the outline at RTL freeze (54% utilization at 1.4:1) | 59,049 um2 (286.632 x 206.010 um), core 56,940 um2, on the routed database (run 12: 58,286 um2) | run 20 |
| floorplan | 54% utilization, 1.4:1, pins and macros as planned | 52.5% after scan, 1.399, every item of the check passes | run 07 |
| scan | 16 chains within one flop | 16 chains of 1,205 to 1,206 flops, 3 lockup latches, 32 scan port buffers; stitched again along the tree's leaf nets, 2,631 SI hops between leaf nets (14,256 before), and 5,454 hold buffers at the tree against 9,202 in run 12 | runs 12 and 14 |
| placed setup at SS, func | within about 5% of the period | clk_sb -6.7 ps (0.7%, 3 endpoints), other clocks met, with ideal clocks after scan stitching (run 12: -27.8 ps) | run 14 |
| global-route overflow | none | 0 (30.26% of the resources) on the new grid, whose straps take 4% of M3 and M5 | run 14 |
| setup and hold after global routing, SS and FF | no negative slack | setup -40.30 ps (the flow's bound on scan_out[11], 82 endpoints, TNS -721.7 ps), hold -91.83 ps before the ECO stage, on global-route parasitics (run 12: -54.15 and -64.32 ps) | run 14 |
| detailed routing | no violation | 0 router violations after the router's own schedule of eight passes (34,136, 4,216, 2,704, 66, 17, 7, 7, 0) in 85.8 minutes at 14 threads, peak 47.8 GB; the sign-off routing, drc and lvs checks fail only on their stale pending rows (63,939 DRC markers in 16 rules that stock blocks break too, not judged; the deck ran on 122 of 609 windows) | run 20 |
| setup and hold after routing, every mode and corner | no negative slack | after the ECO stage: setup -19.0 ps at SS in func (6 of 40,194 endpoints, an unpack engine's request into the row index's held valid), met at TT and FF and in shift; hold -2.8 ps at FF in func and shift (4 endpoints), met at SS and TT. Without the ECO stage (run 20): setup -69.8 ps, hold -56.6 ps at FF (854 endpoints) | run 21 |
| insertion delay at SS | 350 ps, clk_sb and clk_rec within 40 ps | clk_sb 408.4 ps and clk_rec 397.2 ps at most at the register pins (missed), means 336.8 and 350.2 ps, 13.4 ps apart (met); SRAM clock pins 283.1 to 332.8 ps; clk_ed 281.8 ps and clk_ring 200.7 ps at most (met) | run 20, `scripts/clock_tree.tcl` |
| skew in each domain | 80 ps at the register pins | clk_sb 116.8 ps at SS, 94.8 ps at TT and 91.2 ps at FF (missed), 125.3 ps at SS with the SRAM clock pins, which lead by design; clk_rec 67.9 ps, clk_ed 41.4 ps and clk_ring 20.4 ps at SS (met) | run 20, `scripts/clock_tree.tcl` |
| hold cells | 10% of standard-cell area | 3.26% (7,557 cells, 550.9 um2) after the ECO stage; by the class of the endpoints they serve, functional 3,176 (1.37%), scan SI 2,073 (0.89%), ports 1,417 (0.61%), SRAM inputs 712 (0.31%), clk_sb to clk_rec 179 (0.08%), lockup latches none | run 21, `scripts/cell_mix.tcl` |
| SLVT share | 32% of cells | 5.61% on the routed database after the ECO stage | run 21 |
| static IR drop | 3% per rail | VSS 3.15% (missed by 0.15%, 22 mV at bank 0's macro), VDD 2.50%, with the 0.216 um M5 straps and the 10 um mesh | run 20 |
| power | no limit | 122.35 mW at TT on the workload run | run 20 |
| model check | no error or deadlock in 5 minutes a model | 4 passed, 0 failed | `make model`, see `model/FINDINGS.md` |
| scan shift through every chain | every chain shifts its pattern | 16 of 16 chains (19,294 flops, 3 lockup latches) on the final database | `make scan-shift`, run 20 |
| four-state simulation | no control output unknown after reset | PASS (20,624 checks) | `make four-state`, run 20 |
| gate-level bench | every bench run passes on the final netlist | 24 of 24 items on run 21's final netlist; on run 20's (without the ECO stage) the `collide` test failed from random start 1, which passes with every state element at 0 and from 40 other starts; cause not traced | sign-off runs 20 and 21 |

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
99.78% of lines and 99.24% of branches and catches 27 of 30 mutants, the
Murphi models pass, the placed design meets the floorplan and scan targets,
the global route has no overflow, the GDS streams, and the whole sign-off
run passes the comparison with the RTL, the gate-level bench, equivalence,
crossings, placement, macros, grid, power, corners and parasitics. The scan
shift, four-state and timing-target scripts each pass on the final database
where their targets are met and are seen failing on a bad input. What is
open: a clean detailed route, the last setup and hold paths after the ECO
stage, slew at the ECO stage's hold buffers, the clock tree's insertion
delay, clk_sb and clk_rec match and clk_sb skew, and IR drop (see Known
weaknesses).

## RTL freeze

The RTL is frozen at 416206c. A later change to `rtl/` needs a reason from a
report, a review finding or a failing test, named in its commit message.

## Known weaknesses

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

- The ECO stage repairs setup only by sizing and threshold swaps, and hold
  with its own rounds of BUFx2 RVT buffers in front of the failing pins. It
  times both on the extracted wires, with no wire on the new nets. The
  resizer's post-route buffering stopped on a net it could not rebuild from
  its global route (RSZ-0074), and its hold repair, which routes the grid
  again for each buffer, had not finished in 30 minutes in the global-route
  stage nor in ten on a routed database, so neither is used.
  A failing pin whose setup slack is under 30 ps keeps its violation (one in
  run 10), and so does a failing output port. The global reroute of the
  touched nets stops after five congestion iterations and leaves its
  overflow to the detailed router.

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

- After the ECO stage the electrical check's worst slew, 1.101 ns at SS, is
  at the inputs of two of its hold buffers (hold_eco_658, hold_eco_650 in
  run 12); 552 pins are over 320 ps at SS. hold_eco_658 sits at its load in
  the macro row's pin gap, 35 um from the INVx1 that drives it, and that
  INVx1 is also the worst capacitance (55.69 fF, where 35 um of straight
  wire is about 6 fF), so the ECO stage's one-pass route took the net far
  round. The ECO stage places each hold buffer at the failing pin, resizes
  no driver and repairs neither slew nor capacitance.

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
  route on that placement kept no overflow. The sign-off command has not yet
  judged the new grid.

- Up to run 11, synthesis tied every constant to one TIELO cell
  (`hilomap -singleton`), whose net reached 107 pins and gave the worst slew
  of the electrical check (1.379 ns in run 11), and the scan stage left 20
  scan ports meeting a flop or the scan_out gate with no buffer. Since
  2f8eb4d placement gives each constant input a tie cell of its own
  (`repair_tie_fanout`, 143 tie cells on run 10's placement, at most 2 pins
  a net) and the scan stage puts a buffer beside every scan port (32 of
  32). In run 12, the first full run with both, neither shows in the
  electrical check.

- Three mutants of the sign-off draw survive: a packer's `push_seg_q` hold
  input, an engine's `win_count[2]` (the count never passes 3) and a
  packer's `tail_valid` in the segment-operation wait. The design review
  argues each equivalent (Surviving mutants), and none is proved. A fault in
  the segment allocator (`sbuf_segment_alloc.v` line 250) is caught or not
  depending on the random initial state, so a bench change can move the draw
  between 26 and 27 against a bar of 26. Control survivors 93, 99 and 106
  are argued equivalent there too, and 108 (a held row costs the eviction
  scan a cycle) is a timing-only change that only a cycle-exact check would
  catch.
- Eviction reads a row-index entry every other cycle while the free count is
  below the low watermark, even when it can free nothing, so the index macro
  draws access power in that state (specification, Idle SRAMs).
- The eviction guard for a done issued right behind an eviction of the same
  row (`p2_done_behind` in `sbuf_row_index`) is reached by no test.
- `refillN_rsp_ready` is the one input without an edge register.
- Ring reclaim advances in row-number order, so a row number that is never
  started stalls it (an integration rule in `doc/integration.rst`).
- With every engine reading filled data at 33-bit codes, the fill buffers need
  2.06 accesses per cycle against 2, about 3% below full rate.
- A packer writes a bank word at most every other cycle since run 05. Its
  worst case needs 0.26 words a cycle, and the ingress rate fell from 4.0 to
  3.9986 on one seed.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/sbuf.toml --only lock,design,bench,coverage` and,
beside it, `--only mutants` with `-j 1`, the flow through synthesis, floorplan,
power grid, placement and scan stitching, the early sign-off run on the placed
database, and the floorplan and scan check (`scripts/check_floorplan.tcl`). It
ends with a line `N passed, N failed`. The mutants check runs one bench at a
time because at `-j 6`, beside the flow, the sign-off command once failed to
start one of its own bench scripts ("Text file busy", an error of its runner,
not of the bench), which failed the whole CI run. At `-j 1` it took 59 minutes
(3,541 s), so CI takes about an hour against the 20 minutes it aims at
(5 passed, 0 failed on a clean clone of 6f02f06 with an empty HOME, beside
a detailed router on 14 threads).

| target | what it does |
|---|---|
| `make flow-to-place` | synthesis to scan-stitched placement, in `build/sbuf/` |
| `make finish` | the whole flow to GDS (clock tree, routing, ECO repairs, ECO routing, fill, stream); `ECO=0` streams the routed database without the ECO stage, and `ECO_REROUTE=all` routes every signal net again in the ECO stage instead of only the nets that it changed |
| `make signoff` | rebuilds everything from a clean checkout and runs the sign-off command and the project's own scripts |
| `make model` | the Murphi models of the segment and row life cycle (needs the `rumur` package) |
| `make lint` | Verilator lint of the RTL at 4, 5 and 6 engines |
| `make check-floorplan-bad` | shows the floorplan check failing on a bad floorplan |
| `make scan-shift` | shifts patterns through all 16 chains of a placed database in a gate-level simulation (`DB=` picks the database) |
| `make four-state` | Icarus four-state run of the RTL that fails on any unknown control output after reset |
| `make scan-shift-bad`, `make four-state-bad` | show those two checks failing on a swapped chain and on a register left without reset |
| `make picture-layers` | a picture of the final GDS with the macros, the standard cells and the M7 wires only, in `build/sbuf/sbuf_layers.png` |
| `make views` | the hand-off views in `build/views/` from the final database and the sign-off parasitics (LEF, GDS, netlist, six Liberty models, SPEF, SDC), each read back, ending `views: PASS` or `views: FAIL`; `make views-bad` shows it failing on a broken LEF and a cut model |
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
read_slang, Verilator, Icarus Verilog, KLayout, and the ASAP7 platform of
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
