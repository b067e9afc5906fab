# sbuf: decode-ahead syntax buffer

`sbuf` is the syntax buffer of one decoding pipe of an 8K video decoder. It takes
syntax elements from the entropy cluster on four ingress lanes, packs each block
into a bit-packed record, appends the records to per-row chains of 2-kbit segments
in eight SRAM banks, writes every complete segment to a ring in DRAM over an AXI4
master, and serves any row back, out of order, on four refill ports through a pool
of unpack engines that decode one element per core cycle each. It is one flat
block in ASAP7 at 1066.7 MHz with 11 SRAM macros, four clocks (`clk_sb`,
`clk_rec`, `clk_ed`, `clk_ring`), two modes (`func`, `shift`) and three corners.

<img src="runs/r07_placed.png" width="420" alt="placed sbuf, run 07">

The design is **not signed off**. The RTL passes its self-checking bench and
is frozen, placed timing is within 2% of the clk_sb period, and run 08 takes
the design through the clock tree and a global route without overflow into
detailed routing, whose first pass ended with 46,979 violations. The routed
database, the GDS and the whole sign-off run are open, and every open item
stands in `signoff/pending`.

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
| synthesized cells | about 50,000 planned, 100,000 ceiling | 92,272 with NUM_ENGINES = 4 (missed, see below) | run 07 |
| floorplan | 54% utilization, 1.4:1, pins and macros as planned | 52.5% after scan, 1.399, every item of the check passes | run 07 |
| scan | 16 chains within one flop | 16 chains of 1,205 to 1,206 flops, 3 lockup latches | run 07 |
| placed setup at SS, func | within about 5% of the period | clk_sb -18.5 ps (2.0%), other clocks met | run 07 |
| global-route overflow | none | 0 (24.34% of the resources) | run 08 |
| setup and hold after global routing, SS and FF | no negative slack | setup -28.7 ps, hold -71.8 ps, on global-route parasitics | run 08 |
| detailed routing | no violation | 46,979 violations after the first pass, not finished | run 08 |
| setup and hold after routing, every mode and corner | no negative slack | not measured, detailed routing of run 08 did not finish | run 08 |
| insertion delay at SS | 350 ps, clk_sb and clk_rec within 40 ps | clk_sb 380.0 ps and clk_rec 397.7 ps at most, means 41.4 ps apart, on placement parasitics after the tree (missed) | run 07 |
| skew in each domain | 80 ps | clk_sb 73.1 ps on placement parasitics after the tree; not measured on a routed database | run 07 |
| hold cells | 10% of standard-cell area | 4.72% after the tree and global route, before hold repair on the routes | run 08 |
| SLVT share | 32% of cells | 4.49% after the tree and global route | run 08 |
| static IR drop | 3% per rail | not measured | run 08 |
| model check | no error or deadlock in 5 minutes a model | 4 passed, 0 failed | `make model`, see `model/FINDINGS.md` |
| scan shift through every chain | every chain shifts its pattern | 16 of 16 chains (19,294 flops, 3 lockup latches) on the global-route database of run 08 | `make scan-shift`, run 08 |
| four-state simulation | no control output unknown after reset | PASS (20,624 checks) on 83efadf | `make four-state` |

The cell count misses the plan's 50,000 at the smallest legal engine count, so
`NUM_ENGINES` stays at 4. In run 04 the four engines took 22,600 cells, the
four packers 16,876, the spill and fill engine 10,867, the bank array 10,016,
the row index 8,800, the four ingress FIFOs 7,552, the segment allocator 6,475,
the four refill ports 5,396 and the dispatcher 2,186. The retiming of run 05
added 581 cells, and the design is at 92% of the 100,000-cell ceiling.

What is closed: the RTL at full size passes all twelve bench runs, reaches
99.78% of lines and 99.24% of branches and catches 27 of 30 mutants, the
Murphi models pass, the placed design meets the floorplan and scan targets
and its setup is within 2% of the clk_sb period, the global route has no
overflow, and the scan shift, four-state and timing-target scripts are each
seen failing on a bad input. What is open: the clock tree's insertion delay,
hold repair after routing, a clean detailed route, the GDS and the whole
sign-off run.

## RTL freeze

The RTL is frozen at 416206c. A later change to `rtl/` needs a reason from a
report, a review finding or a failing test, named in its commit message.

## Known weaknesses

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
| `make finish` | the whole flow to GDS (clock tree, routing, ECO, fill, stream); `ECO=0` streams the routed database without the ECO stage |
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
`NUM_ENGINES` (4 to 6) sizes the engine pool.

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
