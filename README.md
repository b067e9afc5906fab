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
mended in the RTL after 52c8245 (7bc0619 to 380960d): a ring frame lost at
the ring reset's release, a row not open within 64 clk_sb under load, a row
number lost at rst_ed_n, slow reads of rows from the ring, and reset
assertion reaching running logic through one flip-flop or none. f005311
then kept an element that transfers at the first clk_ed edge after
rst_ed_n falls. The bench has a test for each of the first four mends and
for that of f005311, and the reset phase simulation covers the fifth. Each
of them failed on the RTL before its mend.

Run 28 is the last layout that reached the sign-off command
(`runs/r28_signoff.rst`). It laid out the present RTL (f005311) with the
flow at the stage inputs of eca7f56, and the verdict was `SIGNOFF FAIL sbuf
(not signed off): 25 passed; failed: gatesim, slack`. The table gives what
failed there and the project's own targets on that layout. The layout
figures in the integration notes are of run 28.

| item | limit | run 28 |
|---|---|---|
| setup at SS | no negative slack | -13.7 ps on 23 clock-gate enable paths of the segment allocator from free_count_q, TNS -101.8 ps (missed) |
| hold | no negative slack | met at every corner |
| gate-level bench | every run passes | `reset_sb` fails at seeds 1 and 2, from a fault of the bench since mended (missed) |
| clk_sb insertion at SS | 350 ps | 369.2 ps (missed, in `signoff/pending`) |
| clk_sb skew | 80 ps | 87.7 to 90.6 ps (missed, in `signoff/pending`) |
| clk_rec insertion at SS | 350 ps | 300.9 ps (met) |
| scan shift, four-state, views | pass | not run |

The flow has changed since run 28. Hold is repaired on the global routes
before detailed routing, one ECO round on the routed wires swaps
thresholds first and routes only what the swaps cannot mend, and a
threshold round after its route routes nothing (see Using the repository).
No layout with this flow has finished yet. Run 30 took it to the global
route, where its hold repair left hold at +12.01 ps with setup at -39.85 ps
as before (`runs/r29_r30_flow_rework.rst`). `runs/runs.rst` lists every run
and its record.

## Targets and results

Figures come from the runs named, on the commit given there, and
`runs/runs.rst` lists every run. "Not measured" means no run has produced the
figure yet. The rates and the latency come from `signoff run
signoff/sbuf.toml --only design,bench` on 7c380dc (18 of 18 passed), whose
RTL is that of f005311, and from its workload, latency and spill runs at
seeds 1 to 4, run by hand on the bench binary that it built.

| target | limit | measured | run |
|---|---|---|---|
| ingress rate | at least 3.96 elements per clk_ed cycle | 4.0 (3.9977 at worst over seeds 1 to 4) | bench runs on 7c380dc; seeds run by hand on its bench |
| refill rate | at least 0.99 elements per clk_sb cycle per busy engine | 0.9961 (0.9960 at worst over seeds 1 to 4); rows read back from the ring with every segment spilled: 0.972 with four engines on 33-bit codes, 0.9995 with one, 0.999 with four on workload codes (run `spill`, the same at worst over seeds 1 to 4) | bench runs on 7c380dc; seeds run by hand on its bench |
| resident-row latency | at most 12 clk_sb cycles (plan 8) | 10 (10 on seeds 1 to 4, run `latency`) | bench runs on 7c380dc; seeds run by hand on its bench |
| mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30, 3 others proved equivalent), 80% (16 of 20) on 5c9f2db, whose new unit changed the draw; on d24145e 96.7% (29 of 30) and 80% (16 of 20) | CI dry run on 5c9f2db (6 passed, 0 failed) |
| RTL coverage | 90% of lines and of branches | 99.68% lines (1,854 of 1,860), 99.14% branches (811 of 818) | function checks on 29c0899 (CI dry run) |
| synthesized cells | 100,000 ceiling, with about 93,000 planned at NUM_ENGINES = 4 (corrected from the early estimate of 50,000, see below) | 98,622 without macros for the present RTL (run 24); 97,796 without macros with NUM_ENGINES = 4 and the six gate families of crowded pin access kept out of mapping (run 19); 92,915 with them, 83,536 without buffers and ties (run 12, the same count in run 10) | runs 12, 19 and 24 |
| die area | at most 60,520 um2, the outline at RTL freeze (54% utilization at 1.4:1) | 59,338 um2 (287.280 x 206.550 um) for the present RTL's floorplan (run 24); 59,049 um2 (286.632 x 206.010 um), core 56,940 um2, on the routed database (run 12: 58,286 um2) | runs 20 and 24 |
| floorplan | 54% utilization, 1.4:1, pins and macros as planned | 52.5% after scan, 1.399, every item of the check passes | run 07 |
| scan | 16 chains within one flop | 16 chains of 1,205 to 1,206 flops, 3 lockup latches, 32 scan port buffers; stitched again along the tree's leaf nets, 2,631 SI hops between leaf nets (14,256 before), and 5,454 hold buffers at the tree against 9,202 in run 12 | runs 12 and 14 |
| placed setup at SS, func | within about 5% of the period | clk_sb -6.7 ps (0.7%, 3 endpoints), other clocks met, with ideal clocks after scan stitching (run 12: -27.8 ps) | run 14 |
| global-route overflow | none | 0 (33.40%) for the present RTL after 32 extra iterations of the router, with setup -479.9 ps on the bank read data (run 24); 0 (30.26% of the resources) on the new grid, whose straps take 4% of M3 and M5 | runs 14 and 24 |
| setup and hold after global routing, SS and FF | no negative slack | setup -39.85 ps (TNS -1,674.92 ps), hold +12.01 ps after 5,239 hold buffers on the global routes, on global-route parasitics; run 29, with run 28's flow and no hold repair there: -39.85 and -49.22 ps | run 30 |
| detailed routing | no violation | 0 router violations after every route of run 28 (the route stage in 6,385 s at 14 threads, peak 46.4 GB, the ECO route in 4,981 s and the three last rounds' routes in 3,585 to 4,146 s, peak 47.8 GB); the sign-off routing, drc and lvs checks pass | run 28 |
| setup and hold after routing, every mode and corner | no negative slack | missed: setup -13.7 ps at SS in func on 23 clock-gate enables of the segment allocator (TNS -101.8 ps), +126.6 ps at TT and +180.5 ps at FF; hold met, +3.5 ps at FF, +8.7 ps at TT and +11.3 ps at SS in func and shift (`runs/r28_hold_report.txt`) | run 28 |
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
| gate-level bench | every bench run passes on the final netlist | 23 of 24 items on run 28's third-round netlist (missed: `reset_sb` at seeds 1 and 2, a fault of the bench since mended, see Known weaknesses); 24 of 24 on its second-round netlist and on runs 21 to 23's | sign-off runs 21 to 23 and 28 |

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
  after the ring node leaves reset. It then selects a holding register,
  because a header sampled at the first edge after rst_ring_n rises is only
  parsed at the last reset edge. The select is the ring reset, which changes
  on clk_ring edges only, so the flow's constraints drop the paths from
  test_mode and rst_ring_n to ring_out that exist only through the reset's
  test_mode bypass.
- The 44-cycle bound on a row's opening (specification, Row-index pipeline)
  assumes that the lane's packer is idle when the ROW_START arrives. Right
  behind a ROW_END the packer first writes the end word, its padding and the
  close, through the bank arbiter, and that tail is not bounded there.
- A packer writes a bank word at most every other cycle, against a
  worst-case need of 0.26 words a cycle. Since that change the ingress rate
  falls below 4.0 on some seeds (3.9986 at worst in run 05,
  `runs/r05_retimed_cones.rst`).
- With every engine reading filled data at 33-bit codes, the fill buffers
  need 2.06 accesses per cycle against 2, about 3% below full rate.
- Rows whose segments line up bank for bank, read in step by several
  engines, can run below the refill rate, because their engines wait on the
  same bank. The rate is promised for the workload and for rows read back
  from the ring (*Ports and registers*, section Rates and latency).
- Eviction reads a row-index entry every other cycle while the free count is
  below the low watermark, even when it can free nothing, so the index macro
  draws access power in that state (specification, Idle SRAMs).
- Ring reclaim advances in row-number order, so a row number that is never
  started stalls it (an integration rule in `doc/integration.rst`).
- Six inputs have no edge register: `refillN_rsp_ready`, `axi_awready`,
  `axi_wready`, `axi_arready`, `axi_bvalid` and `axi_rvalid`.

- The bench's test of a row's opening (run `collide`) loads the row index
  with ports asking back to back for absent rows and with ROW_STARTs that
  wait for numbers still in use. A load of long rows of 33-bit codes on the
  other lanes alone, while they are read, did not open a row late in a short
  run on the RTL before the mend, so it is not the test.
- The eviction guard for a done issued right behind an eviction of the same
  row (`p2_done_behind` in `sbuf_row_index`) is reached by no test.
- The reset phase simulation models the assertion of each pin, not its
  release, and draws its random values from one seed a point, so a pass is
  a sample over 20 points and not a proof.
- Run `reset_ed` lets rst_ed_n fall at four phases of the clk_ed cycle
  before the edge where a ROW_START transfers, on the bench's 0.1 ns grid
  in a zero-delay simulation, so every phase behaves alike there. The model
  closes a lane's row at the first clk_ed edge that sees the pin low, so a
  fall exactly on an edge is not modelled, and the case runs only at the
  bench's NUM_ENGINES of 4.
- Seven mutants of the sign-off draw on 5c9f2db survive (CI dry run). Two
  are in the packers, `push_seg_q[1]` stuck at 1 in `push_seg_q <=
  tail_seg` (packer 3) and `tail_valid` stuck at 0 under `if (ri_gnt)`
  (packer 2). They change a register only in cycles where nothing reads it,
  which `tests/formal/packer_mutants/run.sh` proves by k-induction on the
  packer alone with every input free after reset. That the spill engine
  and the allocator read those outputs only with sp_push or a grant is read
  from the RTL, not proved (*Design review*, section Surviving mutants).
- The other five surviving mutants are caught by no test, for reasons
  argued from the structure and not proved. An engine's `win_count[2]`
  stuck at 0 (the count never passes 3), the fill pointer's reset value 4
  (no engine index reaches it) and the row index's `!sweeping` stuck at 1
  (no client can ask during the sweep) change nothing that is reachable
  after reset. `scan_held` stuck at 0 only costs the eviction scan a step,
  which the documents leave free, and an engine's `run_next` stuck at 1 in
  its fill-buffer request is argued unreachable from the row's word count.

- The bench moves each reset pin on its own 0.1 ns grid, so the pin falls
  up to 0.1 ns after a run asks for it. Run `reset_sb` cleared its lane
  queues and its model at the request, so a clk_ed edge between the request
  and the pin, at which the core still takes a word, failed every busy lane
  with `bench queue out of step`. The gate-level miss on run 28's final
  netlist at seeds 1 and 2 has that signature (every lane, at the clk_ed
  edge 12 or 20 ps after the bench's note, which it prints at the request),
  and a netlist's other cells give other random starts and traffic from the
  same seed, which moves the request against clk_ed. That netlist no longer
  exists and was not run again. The run now clears a lane's queue at the lane's first clk_ed edge
  with the pin low, and the model once the pin is low. `make
  reset-order` runs `reset_sb` on the RTL from the ten random
  starts of seeds 1 to 300 whose request lands just before a clk_ed edge
  (`tests/cases/reset_order_seeds.txt`), as CI does, and `make
  reset-order-bad` shows every one of them failing on the bench before the
  mend. The release side
  still takes its time at the request, which can only loosen that run's
  check, not fail a good design.
- The gate-level `collide` run failed on run 20's final netlist (ROW_ABSENT
  for row 189 from random start 1) and not on those of runs 21 to 23 and 28,
  and its cause has not been traced (`runs/r20_converged_route.rst`). A likely cause, read
  from the RTL and the bench, is that the bench calls a row present once 32
  elements have been accepted on its lane after its start
  (`SETTLE_ELEMENTS` in `tb/sbuf_tb.sv`). The design can hold exactly 32
  there, 17 in the ingress FIFO and 15 in the packer, while the row's start
  still waits at the packer's queue head for its issue slot, which engine
  operations, other packers and the eviction scan can take for tens of
  cycles while the free count stays below the low watermark. A row asked
  for then is still free, and the take is refused. No state element without
  a reset was found that could cause it, and the random initial state also
  moves the bench's own random draws (the first collide step starts at
  2,027.1 ns on the final netlist and 2,053.3 ns on the synthesized one from
  the same seed), so the same start does not give the same traffic.

- A routed ECO round times its new nets with no wire and the nets of the
  drivers that it split with their old extracted wires, so its figures move
  with its route. On run 28 the second round's sized allocator paths went
  from +5.1 ps in its own timing to -6.8 ps at sign-off, its slew splits
  left two SRAM write-data inputs 20.9 ps short of hold at FF, and the third
  round's paths went from +5.3 to -13.7 ps (`runs/r28_signoff.rst`). The
  threshold round times the routed wires, but it mends only what threshold
  swaps can reach.
- Setup is still open when the detailed router starts (-39.85 ps after the
  global route's repairs), so the ECO round must size cells, and its route
  then moves what it sized. On run 29's route, extracted with via
  resistances, threshold swaps alone took setup from -43.4 to -23.9 ps and
  hold failures from 1,327 to 1,049 endpoints, 136 pins on 13 drivers stayed
  over the 320 ps slew limit, and sizing reached +5.0 ps
  (`runs/r29_r30_flow_rework.rst`).
- The detailed route took 13,856 s on run 29 (6,385 s on run 28 with the
  same inputs), so `make signoff` from a clean checkout takes from about
  five hours (run 28's stage times) to about eight (run 29's) even with a
  single ECO route.
- Every ECO route walks the whole die, so a round's route takes about an
  hour however few nets it routes (run 28: 3,585 s for 187 nets, peak 47.7
  GB, `runs/r28_signoff.rst`).
- The slew steps walk the pins over the limit in the timer's order, so two
  runs with the same inputs can give the same split buffers other names
  (run 28's second round, run twice, swapped `split_fix2_1` and
  `split_fix2_2`), and the ECO stage, run twice, wrote one net's route
  guides in another order (`runs/r28_signoff.rst`). The edits are the same,
  but a rebuild from a clean checkout does not give a byte-identical
  database, and its router may then take other wires.
- No repair hop has yet been seen to lower the router's violation count.
  With `flow/route_prescan.py` the first hop on run 15's first pass ran its
  check pass to the end without DRT-1231 (32,860 violations, 53.7 minutes,
  46.3 GB), but its repair passes were lost with the machine. A hop also
  spends about an hour, as much as a full pass, before its first repair
  (`runs/r15_route_in_hops.rst`, `runs/r16_designed_tree_routed.rst`).
- The detailed router's memory grows with its progress, to 42 to 47.8 GB on
  this 47-GB machine at 8 or 14 threads, so nothing else heavy may run
  beside it. Two allocator settings left the growth unchanged or slowed pin
  access more than four times, so it is held data, and its cause inside the
  router is not known (`runs/r13_route_convergence.rst`,
  `runs/r28_signoff.rst`).
- The global router keeps only the clock trees' inner nets on the clock
  layers (M4 to M7), and leaf nets are routed like signal nets. In run 11,
  61.6% of the leaf clock wire lay on M2 and M3, which slows the leaves'
  edges and adds to the insertion delay. No command of the installed
  OpenROAD gives one net its own layer range (`create_ndr` sets width and
  spacing only).
- Static IR drop rests on the assumed bump array (pitch 50 um, VDD from
  25,25 um, VSS from 50,50 um) and on each bump's 16 um pad feeding its M9
  straps along the whole length under it (`scripts/power_sources.tcl`). On
  that model run 28 reads VDD 2.44% and VSS 1.77%. With one feed point at
  each pad's centre the same grid read VSS 3.147% on run 22, over the 3%
  limit (`runs/r23_last_eco_round.rst`, integration notes, section Power
  and static IR drop).
- The kit's clock-gate view conditions the ICG's CLK to GCLK arc on
  `ENA + !ENA * SE`, so OpenSTA drops the arc wherever scan_en is held at 1
  and leaves every register behind a gate unclocked in shift. The project's
  timing sessions and the hand-off views therefore read a run-time copy of
  the kit's sequential Liberty without that condition, as the sign-off
  command times them. With it the project's hold report agrees with the
  sign-off command on run 12 in both modes at every corner
  (`runs/r12_clean_rebuild.rst`).

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/sbuf.toml --only lock,design,bench,coverage` and,
beside it, `--only mutants` with `-j 1`, the flow through synthesis, floorplan,
power grid, placement and scan stitching, the early sign-off run on the placed
database, the floorplan and scan check (`scripts/check_floorplan.tcl`, which
also checks that each bank read pin drives one buffer alone, in the pin's
channel), the
reset phase simulation (`tests/reset_phase/run.sh`), the reset order sweep
(`tests/reset_order/run.sh`) and the packer mutant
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
| `make finish` | the whole flow to GDS (clock tree, global routing with hold repair, detailed routing, an ECO round and the routing of its edits, a threshold round that routes nothing, fill, stream); `ECO=0` streams the routed database without the ECO stages, and `ECO_REROUTE=all` routes every signal net again in the ECO stage instead of only the nets that it changed |
| `make signoff` | rebuilds everything from a clean checkout and runs the sign-off command and the project's own scripts |
| `make model` | the Murphi models of the segment and row life cycle (needs the `rumur` package) |
| `make lint` | Verilator lint of the RTL at 4, 5 and 6 engines |
| `make check-floorplan-bad` | shows the floorplan check failing on a bad floorplan |
| `make scan-shift` | shifts patterns through all 16 chains of a placed database in a gate-level simulation (`DB=` picks the database) |
| `make four-state` | Icarus four-state run of the RTL that fails on any unknown control output after reset |
| `bash tests/reset_phase/run.sh` | asserts each reset pin alone in mid-traffic at phases swept across the clocks that sample it, gives every flip-flop that samples the changing net a random value, and lets each fanout of such a bit resolve on its own, then holds the ports to the bench's checks; on 52c8245 it failed for rst_ed_n and rst_rec_n in clk_sb and rst_sb_n in clk_ed |
| `make reset-order` | runs `reset_sb` on the RTL from the ten random starts whose rst_sb_n request lands just before a clk_ed edge (`tests/cases/reset_order_seeds.txt`), each of which failed on the bench before its reset order was mended; `make reset-order-bad` shows them failing on that bench (`tests/cases/reset_order_bad.patch`) |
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
a stopped `make` goes on from the last finished hop. No hop has yet been
seen to lower the count (see Known weaknesses), so the default runs the
whole schedule in `droute`. `route` checks antennas and fills. `ECO_PASSES`
stops the ECO stage's router after the pass of that number, so that a
trial reaches the GDS however dirty. The detailed router peaks at 46 to 48
GB at 14 threads (run 28), so run nothing else heavy beside it.

Hold is repaired before detailed routing, on the global routes (`grt`,
`flow/grt_hold.tcl`). Each round puts a BUFx2 RVT in front of the pin
nearest each endpoint with less than 12 ps of hold slack, on its worst hold
path, whose setup slack is at least 30 ps, for up to six rounds, and the
round's buffers are legalised and routed globally together. The margin
allows for what the detailed routes add to hold (run 28: -49.22 ps on the
global routes, -61.0 ps on the extracted routes). The resizer's hold repair
is not used, because with the incremental router each of its buffers routed
the grid again.

The ECO stages follow the route. `extract` writes the SPEF of the routed
wires with the kit's via resistances (`flow/extract_vias.tcl`) in a process
of its own, since extraction rewrites the wires in memory. On run 22's ECO
route that SPEF was identical to the sign-off command's, while an
extraction without via resistance read -65.1 ps where sign-off read -9.8 ps
(`runs/r23_last_eco_round.rst`).

`eco` (`flow/fix_round.tcl`) reads that SPEF at the three sign-off corners.
It first swaps thresholds for setup to `FIX_SETUP_MARGIN` (5 ps), for hold
to 4 ps and for slew 10 ps inside the limit (`flow/eco_threshold.tcl`).
When the swaps leave no setup or hold endpoint failing and no pin over the
slew, capacitance or clock slew limit, the stage keeps every wire and
routes nothing, since the margins of its other steps allow only for what a
route moves. Otherwise it mends clock pins over 54 ps of slew. A register
with such a pin moves to a leaf of the same clock gate or port whose buffer
stands at most half as far from it and whose clock arrives within 8 ps of
its own leaf's. Where there is none, the clock gate is sized up, or the far
pins of a tree buffer get a buffer of their own. Clock slew is judged at
the worst of the three corners, which is at least the TT figure that
sign-off judges, because the timer's per-corner slew report does not reach
a variable. The stage then sizes cells for the setup still failing, buffers
each hold endpoint with less than 4 ps of slack at the pin nearest it on
its worst hold path whose setup slack is at least 32 ps, and sizes drivers
up or splits nets behind a BUFx4 for slew 10 ps inside the sign-off limit.

`eco_route` (`flow/route_round.sh`, `flow/route_touched.tcl`) routes again
the nets on a cell that `eco` added, moved or resized and the nets whose
pins changed, in a process without the timing data, and keeps every other
wire (`ECO_REROUTE=touched`, the default). A cell that changed only its
threshold flavour keeps its wires, because the kit's R, L and SL flavours
of each cell differ only in their implant layers. The stage first lists the
pins where a router on kept wires would stop (DRT-1231,
`flow/route_prescan.py`) and routes their nets again too, and it keeps the
database without routing when no net was touched. `ECO_REROUTE=all`
removes every signal wire and routes all nets again from the global
routes, which is a second full pass of the detailed router rather than an
ECO (run 11: 66 minutes, 39,909 violations left).

`extract_eco` extracts the ECO route again, and the threshold round,
`fix_vt` (`flow/fix_vt.tcl`), aims at 5 ps of setup slack and 3 ps of hold
slack with threshold swaps alone, so nothing is routed after it and its
timing is the routed timing. Setup swaps speed up the largest cell delays
of each path, and hold swaps slow down the cells nearest the endpoint whose
setup slack keeps 12 ps over the cell's delay. Slew swaps speed up the
driver of each pin over the limit where its hold slack keeps 8 ps.
Registers, clock cells and macros are never swapped. What the swaps cannot
mend stays in the round's log for sign-off to judge, and `finish` streams
the round's database.

The ECO scripts of run 28, `flow/extract.tcl`, `flow/eco.tcl`,
`flow/eco_skew.tcl`, `flow/eco_electrical.tcl`, `flow/eco_route.sh`,
`flow/eco_route.tcl`, `flow/fix.tcl` and `flow/fix_route.sh`, and its
`fix2` and `fix3` stages run at 7c380dc and are no longer part of the flow.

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
