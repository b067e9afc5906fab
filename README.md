# sbuf: decode-ahead syntax buffer

`sbuf` is the syntax buffer of one decoding pipe of an 8K video decoder. It takes
syntax elements from the entropy cluster on four ingress lanes, packs each block
into a bit-packed record, appends the records to per-row chains of 2-kbit segments
in eight SRAM banks, writes every complete segment to a ring in DRAM over an AXI4
master, and serves any row back, out of order, on four refill ports through a pool
of unpack engines that decode one element per core cycle each. It is one flat
block in ASAP7 at 1066.7 MHz with 11 SRAM macros, four clocks (`clk_sb`,
`clk_rec`, `clk_ed`, `clk_ring`), two modes (`func`, `shift`) and three corners.

<img src="runs/r03_placed.png" width="420" alt="placed sbuf, run 03">

The design is **not signed off**. The RTL passes its self-checking bench, the
flow reaches scan-stitched placement, and routing, the clock tree and the whole
sign-off run are open. Every open item stands in `signoff/pending`.

## Targets and results

Figures come from the runs named, on the commit given there; `runs/runs.rst`
lists every run. "Not measured" means no run has produced the figure yet.

| target | limit | measured | run |
|---|---|---|---|
| ingress rate | at least 3.96 elements per clk_ed cycle | 4.0 | bench run workload, CI check on 35dbc4c |
| refill rate | at least 0.99 elements per clk_sb cycle per busy engine | 0.9961 | bench run workload, CI check on 35dbc4c |
| resident-row latency | at most 12 clk_sb cycles (plan 8) | 10 | bench run latency, CI check on 35dbc4c |
| mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30), 85% (17 of 20) | CI check on 35dbc4c |
| RTL coverage | 90% of lines and of branches | 99.77% lines, 98.97% branches | `signoff --only coverage` on ef9e8e0 |
| synthesized cells | about 50,000 planned, 100,000 ceiling | 91,691 with NUM_ENGINES = 4 (missed, see below) | run 04 |
| floorplan | 54% utilization, 1.4:1, pins and macros as planned | 53.3%, 1.400, every item of the check passes | run 03 |
| scan | 16 chains within one flop | 16 chains of 1,197 to 1,198 flops, 3 lockup latches | run 03 |
| placed setup at SS, func | within about 5% of the period | clk_sb -217.7 ps (missed) | run 04 |
| setup and hold after routing, every mode and corner | no negative slack | not measured, no routed database | |
| insertion delay at SS | 350 ps, clk_sb and clk_rec within 40 ps | clk_sb 423.4 ps before repair (trial) | run 03 |
| skew in each domain | 80 ps | not measured on a routed database | |
| hold cells | 10% of standard-cell area | not measured | |
| SLVT share | 32% of cells | not measured | |
| static IR drop | 3% per rail | not measured | |
| model check | no error or deadlock in 5 minutes a model | 4 passed, 0 failed | `make model`, see `model/FINDINGS.md` |
| scan shift through every chain | every chain shifts its pattern | 16 of 16 chains pass | `make scan-shift` on the database of run 04 |
| four-state simulation | no control output unknown after reset | PASS (20,624 checks) | `make four-state` on 35dbc4c |

The cell count misses the plan's 50,000 at the smallest legal engine count, so
`NUM_ENGINES` stays at 4. In run 04 the four engines take 22,600 cells, the
four packers 16,876, the spill and fill engine 10,867, the bank array 10,016,
the row index 8,800, the four ingress FIFOs 7,552, the segment allocator 6,475,
the four refill ports 5,396 and the dispatcher 2,186. The design is at 92% of
the 100,000-cell ceiling.

What is closed: the RTL at full size passes all twelve bench runs, its
mutants, the Murphi models, the floorplan and scan check, the early
sign-off run on the placed database, the scan shift and the four-state run. What is open: setup between units,
the clock tree's insertion delay, routing (global-route overflow where the
bank buses cross the macro row), and the whole sign-off run. The RTL is not
frozen yet.

## Known weaknesses

- Mutant survivors in the CI draw: 14 (the row-index wrapper's `ce_q` reset
  value), 17 (a packer's `push_seg_q` hold value) and 28 (an engine's
  `win_count[2]`), which from a reading of the RTL change no output (not
  proved), and control survivors 90, 93 and 104, which have not been examined.
  The draw over all modules is caught at 27 of 30, one above its bar.
- The eviction guard for a done issued right behind an eviction of the same
  row (`p2_done_behind` in `sbuf_row_index`) is reached by no test.
- `refillN_rsp_ready` is the one input without an edge register.
- Ring reclaim advances in row-number order, so a row number that is never
  started stalls it (an integration rule in `doc/integration.rst`).
- With every engine reading filled data at 33-bit codes, the fill buffers need
  2.06 accesses per cycle against 2, about 3% below full rate.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/sbuf.toml --only lock,design,bench,mutants`, the flow
through synthesis, floorplan, power grid, placement and scan stitching, the early
sign-off run on the placed database, and the floorplan and scan check
(`scripts/check_floorplan.tcl`). It ends with a line `N passed, N failed`.

| target | what it does |
|---|---|
| `make flow-to-place` | synthesis to scan-stitched placement, in `build/sbuf/` |
| `make finish` | the whole flow to GDS (clock tree, routing, ECO, fill, stream) |
| `make signoff` | rebuilds everything from a clean checkout and runs the sign-off command and the project's own scripts |
| `make model` | the Murphi models of the segment and row life cycle (needs the `rumur` package) |
| `make lint` | Verilator lint of the RTL at 4, 5 and 6 engines |
| `make check-floorplan-bad` | shows the floorplan check failing on a bad floorplan |
| `make scan-shift` | shifts patterns through all 16 chains of a placed database in a gate-level simulation (`DB=` picks the database) |
| `make four-state` | Icarus four-state run of the RTL that fails on any unknown control output after reset |
| `make scan-shift-bad`, `make four-state-bad` | show those two checks failing on a swapped chain and on a register left without reset |
| `make timing-targets-bad` | shows `scripts/clock_tree.tcl` and `scripts/cell_mix.tcl` failing on a copy of the routed database with a weakened clk_sb branch, enlarged hold buffers and logic moved to SLVT (`DB=` and `SPEF=` pick the database and its SS parasitics) |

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
