# sbuf: decode-ahead syntax buffer

`sbuf` is the syntax buffer of one decoding pipe of an 8K video decoder. It takes
syntax elements from the entropy cluster on four ingress lanes, packs each block
into a bit-packed record, appends the records to per-row chains of 2-kbit segments
in eight SRAM banks, writes every complete segment to a ring in DRAM over an AXI4
master, and serves any row back, out of order, on four refill ports through a pool
of unpack engines that decode one element per core cycle each. It is one flat
block in ASAP7 at 1066.7 MHz with 11 SRAM macros, four clocks (`clk_sb`,
`clk_rec`, `clk_ed`, `clk_ring`), two modes (`func`, `shift`) and three corners.

<img src="runs/r10_routed.png" width="420" alt="routed sbuf, run 10">

The design is **not signed off**. The RTL passes its self-checking bench and
is frozen. Run 10 rebuilt the layout from synthesis and took it to a GDS with
one pass of the detailed router (39,254 router violations left), and the
whole sign-off run on that GDS, streamed without the ECO stage, reported
every check in both modes at every corner. The comparison with the RTL,
the gate-level bench, equivalence with the synthesized netlist, crossings,
power and the grid pass. Routing, DRC, LVS, slack, clock and signal slew and
IR drop are open, and every open item stands in `signoff/pending`. Run 11
took run 10's routed database through the ECO stage, whose detailed routing
now runs in a process of its own, to a GDS: `make signoff` passed its flow
step, and the sign-off command, which was cut short with the machine, read
setup -44.7 ps (3 endpoints) and hold -1.8 ps (2 endpoints) after the ECO
stage, against -73.0 and -77.4 ps without it.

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
| synthesized cells | about 50,000 planned, 100,000 ceiling | 92,272 with NUM_ENGINES = 4 in run 07 (missed, see below); the sign-off command counts 92,915, or 83,536 without buffers and ties | run 07, run 10 |
| floorplan | 54% utilization, 1.4:1, pins and macros as planned | 52.5% after scan, 1.399, every item of the check passes | run 07 |
| scan | 16 chains within one flop | 16 chains of 1,205 to 1,206 flops, 3 lockup latches | run 10 |
| placed setup at SS, func | within about 5% of the period | clk_sb -28.3 ps (3.0%, 8 endpoints), other clocks met, with ideal clocks after scan stitching | run 10 |
| global-route overflow | none | 0 (29.21% of the resources, with more of M2 to M4 held back) | run 10 |
| setup and hold after global routing, SS and FF | no negative slack | setup -42.1 ps, hold -63.0 ps, on global-route parasitics | run 10 |
| detailed routing | no violation | 39,254 router violations after one pass (24,698 in the sign-off check and 2,951 shorts, 861 DRC errors, 1,481 LVS shorts), routing stopped there | run 10 |
| setup and hold after routing, every mode and corner | no negative slack | without the ECO stage: setup -73.0 ps at SS in func, met at TT and FF and in shift; hold -53.8 ps at SS, -67.9 at TT, -77.4 at FF in both modes. The ECO stage's repairs gave setup +4.4 ps and hold +3.2 ps at SS and FF on the extracted wires before its routing, which ran out of memory | run 10 |
| insertion delay at SS | 350 ps, clk_sb and clk_rec within 40 ps | clk_sb 439.3 ps and clk_rec 394.8 ps at most (missed), means 31.2 ps apart (met), on the routed database | run 10 |
| skew in each domain | 80 ps | clk_sb 136.6 ps at SS (missed); clk_rec 49.7, clk_ed 54.2, clk_ring 24.4 ps | run 10 |
| hold cells | 10% of standard-cell area | 4.01% (660.0 of 16,460.0 um2, 9,053 cells) on the routed database without the ECO stage | run 10 |
| SLVT share | 32% of cells | 4.13% on the routed database | run 10 |
| static IR drop | 3% per rail | VDD 3.44%, VSS 5.48% (missed) | run 10 |
| power | no limit | 116.7 mW at TT on the workload run | run 10 |
| model check | no error or deadlock in 5 minutes a model | 4 passed, 0 failed | `make model`, see `model/FINDINGS.md` |
| scan shift through every chain | every chain shifts its pattern | 16 of 16 chains (19,294 flops, 3 lockup latches) on the final database | `make scan-shift`, run 10 |
| four-state simulation | no control output unknown after reset | PASS | `make four-state`, run 10 |
| gate-level bench | every bench run passes on the final netlist | 12 of 12 runs on the final netlist and 12 of 12 on the synthesized one, each from four start states | sign-off run, run 10 |

The cell count misses the plan's 50,000 at the smallest legal engine count, so
`NUM_ENGINES` stays at 4. In run 04 the four engines took 22,600 cells, the
four packers 16,876, the spill and fill engine 10,867, the bank array 10,016,
the row index 8,800, the four ingress FIFOs 7,552, the segment allocator 6,475,
the four refill ports 5,396 and the dispatcher 2,186. The retiming of run 05
added 581 cells, and the design is at 92% of the 100,000-cell ceiling.

What is closed: the RTL at full size passes all twelve bench runs, reaches
99.78% of lines and 99.24% of branches and catches 27 of 30 mutants, the
Murphi models pass, the placed design meets the floorplan and scan targets,
the global route has no overflow, the GDS streams, and the whole sign-off
run passes the comparison with the RTL, the gate-level bench, equivalence,
crossings, placement, macros, grid, power, corners and parasitics. The scan
shift, four-state and timing-target scripts each pass on the final database
where their targets are met and are seen failing on a bad input. What is
open: a clean detailed route, hold and the last setup paths on the routes
(the ECO stage's detailed routing runs out of memory), the clock tree's insertion delay and clk_sb skew, IR drop, slew
on the constant outputs' tie net, and buffers on the scan ports (see Known
weaknesses).

## RTL freeze

The RTL is frozen at 416206c. A later change to `rtl/` needs a reason from a
report, a review finding or a failing test, named in its commit message.

## Known weaknesses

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
  default removes every signal wire and routes all nets again from the
  global routes (`ECO_REROUTE=all`). In run 11 that pass took 66 minutes and
  peaked at 42.0 GB on 14 threads, and left 39,909 router violations, about
  as many as the route stage's own first pass: the ECO stage costs a second
  full pass of the detailed router. `ECO_REROUTE=touched` keeps the other
  wires and routes only the touched nets; it has not been tried since run
  10's ECO router, started on the kept wires with the timing data loaded,
  was killed by the kernel at 47.8 GB.

- The detailed router's memory grows with its progress, to about 42 GB on
  this 47-GB machine at 8 or 14 threads, so nothing else heavy may run
  beside it, and a clean route needs many more passes of about an hour
  each than any run has made.

- The global router keeps only the clock trees' inner nets on the clock
  layers (M4 to M7); leaf nets are routed like signal nets. In run 11, 61.6%
  of the leaf clock wire lay on M2 and M3, which slows the leaves' edges
  (clock slew in the `clocks` check) and adds to the insertion delay. No
  command of the installed OpenROAD gives one net its own layer range
  (`create_ndr` sets width and spacing only).

- The IR-drop feed points follow the assumed bump array (pitch 50 um, VDD
  from 25,25 um, VSS from 50,50 um, 16 um pads on M9 straps of 1.6 um at
  10.8 um pitch, `scripts/power_sources.tcl`). On the 284.8 x 204.7 um die
  that places 24 VSS points against 40 for VDD, and VSS drop is the worse.

- The sign-off command's `rtl` check passes on run 10, but 200 of its
  60,635 compare points (entry registers of the refill ports) rest on 20,000
  random cycles, not on a proof.

- Up to run 11, synthesis tied every constant to one TIELO cell
  (`hilomap -singleton`), whose net reached 107 pins and gave the worst slew
  of the electrical check (1.379 ns in run 11), and the scan stage left 20
  scan ports meeting a flop or the scan_out gate with no buffer. Since
  2f8eb4d placement gives each constant input a tie cell of its own
  (`repair_tie_fanout`, 143 tie cells on run 10's placement, at most 2 pins
  a net) and the scan stage puts a buffer beside every scan port (32 of
  32); run 12 is the first full run with both.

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

It runs `signoff run signoff/sbuf.toml --only lock,design,bench,coverage,mutants`, the flow
through synthesis, floorplan, power grid, placement and scan stitching, the early
sign-off run on the placed database, and the floorplan and scan check
(`scripts/check_floorplan.tcl`). It ends with a line `N passed, N failed`.

| target | what it does |
|---|---|
| `make flow-to-place` | synthesis to scan-stitched placement, in `build/sbuf/` |
| `make finish` | the whole flow to GDS (clock tree, routing, ECO repairs, ECO routing, fill, stream); `ECO=0` streams the routed database without the ECO stage, and `ECO_REROUTE=touched` routes only the nets that the ECO changed |
| `make signoff` | rebuilds everything from a clean checkout and runs the sign-off command and the project's own scripts |
| `make model` | the Murphi models of the segment and row life cycle (needs the `rumur` package) |
| `make lint` | Verilator lint of the RTL at 4, 5 and 6 engines |
| `make check-floorplan-bad` | shows the floorplan check failing on a bad floorplan |
| `make scan-shift` | shifts patterns through all 16 chains of a placed database in a gate-level simulation (`DB=` picks the database) |
| `make four-state` | Icarus four-state run of the RTL that fails on any unknown control output after reset |
| `make scan-shift-bad`, `make four-state-bad` | show those two checks failing on a swapped chain and on a register left without reset |
| `make timing-targets-bad` | shows `scripts/clock_tree.tcl` and `scripts/cell_mix.tcl` failing on a copy of the routed database with a weakened clk_sb branch, enlarged hold buffers and logic moved to 3.64% after the tree (`DB=` and `SPEF=` pick the database and its SS parasitics) |

A stage is redone only when the content of its inputs changes. Set `THREADS` to
pin the thread count, since runs repeat exactly only at a fixed count.
`NUM_ENGINES` (4 to 6) sizes the engine pool. `ROUTE_PASSES` and `ECO_PASSES` stop the detailed
router after the pass of that number, counted from 0, in the route and ECO
stages, so that a trial reaches the GDS however dirty (run 10 used
`ROUTE_PASSES=0 ECO=0` for its sign-off run, runs 11 and 12
`ROUTE_PASSES=0 ECO_PASSES=0` on 14 threads). The detailed router peaks at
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
