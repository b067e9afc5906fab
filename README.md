# sbuf: decode-ahead syntax buffer

`sbuf` is the syntax buffer of one decoding pipe of an 8K video decoder. It takes
syntax elements from the entropy cluster on four ingress lanes, packs each block
into a bit-packed record, appends the records to per-row chains of 2-kbit segments
in eight SRAM banks, writes every complete segment to a ring in DRAM over an AXI4
master, and serves any row back, out of order, on four refill ports through a pool
of unpack engines that decode one element per core cycle each. It is one flat
block in ASAP7 at 1066.7 MHz with 11 SRAM macros, four clocks (`clk_sb`,
`clk_rec`, `clk_ed`, `clk_ring`), two modes (`func`, `shift`) and three corners.

<img src="runs/r09_routed.png" width="420" alt="routed sbuf, run 09">

The design is **not signed off**. The RTL passes its self-checking bench and
is frozen. Run 09 took the design to a GDS with one pass of the detailed
router (38,083 router violations left) and no ECO stage, and the whole
sign-off run on it reported every check in both modes at every corner. The
gate-level bench, equivalence with the synthesized netlist, crossings, power
and the grid pass; routing, DRC, LVS, slack, clock and signal slew, IR drop
and the comparison with the RTL are open, and every open item stands in
`signoff/pending`.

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
| synthesized cells | about 50,000 planned, 100,000 ceiling | 92,272 with NUM_ENGINES = 4 (missed, see below); the sign-off command counts 93,206, or 83,823 without buffers and ties | run 07, run 09 |
| floorplan | 54% utilization, 1.4:1, pins and macros as planned | 52.5% after scan, 1.399, every item of the check passes | run 07 |
| scan | 16 chains within one flop | 16 chains of 1,205 to 1,206 flops, 3 lockup latches | run 07 |
| placed setup at SS, func | within about 5% of the period | clk_sb -18.5 ps (2.0%), other clocks met | run 07 |
| global-route overflow | none | 0 (29.30% of the resources, with more of M2 to M4 held back) | run 09 |
| setup and hold after global routing, SS and FF | no negative slack | setup -45.0 ps, hold -67.9 ps, on global-route parasitics | run 09 |
| detailed routing | no violation | 38,083 router violations after one pass (24,051 in the sign-off check, 749 DRC errors, 1,496 LVS shorts), routing stopped there | run 09 |
| setup and hold after routing, every mode and corner | no negative slack | setup -65.0 ps at SS in func, met at TT and FF and in shift; hold -46.6 ps at SS, -75.0 at TT, -90.1 at FF in both modes; no ECO stage yet | run 09 |
| insertion delay at SS | 350 ps, clk_sb and clk_rec within 40 ps | clk_sb 470.2 ps and clk_rec 412.4 ps at most (missed), means 13.5 ps apart (met), on the routed database | run 09 |
| skew in each domain | 80 ps | clk_sb 129.2 ps at SS (missed); clk_rec 49.5, clk_ed 62.5, clk_ring 25.2 ps | run 09 |
| hold cells | 10% of standard-cell area | 4.71% (784.8 of 16,646.8 um2, 10,766 cells) on the routed database, before hold repair on the routes | run 09 |
| SLVT share | 32% of cells | 4.42% on the routed database | run 09 |
| static IR drop | 3% per rail | VDD 3.12%, VSS 5.49% (missed) | run 09 |
| power | no limit | 117 mW at TT on the workload run | run 09 |
| model check | no error or deadlock in 5 minutes a model | 4 passed, 0 failed | `make model`, see `model/FINDINGS.md` |
| scan shift through every chain | every chain shifts its pattern | 16 of 16 chains (19,294 flops, 3 lockup latches) on the final database | `make scan-shift`, run 09 |
| four-state simulation | no control output unknown after reset | PASS | `make four-state`, run 09 |
| gate-level bench | every bench run passes on the final netlist | 12 of 12 runs from four start states | sign-off run, run 09 |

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
run passes the gate-level bench, equivalence, crossings, placement, macros,
grid, power, corners and parasitics. The scan shift, four-state and
timing-target scripts each pass on the final database where their targets
are met and are seen failing on a bad input. What is open: a clean detailed
route and the ECO stage, hold and the last setup paths on the routes, the
clock tree's insertion delay and clk_sb skew, IR drop, port buffers, and
the `rtl` check on a netlist synthesized with `s1_kind` kept binary (see
Known weaknesses).

## RTL freeze

The RTL is frozen at 416206c. A later change to `rtl/` needs a reason from a
report, a review finding or a failing test, named in its commit message.

## Known weaknesses

- Placement buffers every input from ecc0948, scan_en too, and the scan
  stage then builds its scan-enable tree from the port, so the port buffer
  ends up as a leaf of that tree, driving the clock gates' SE pins through a
  chain of repair buffers. On run 10's scan-stitched placement this made
  scan_en the worst path of clk_sb (-81.9 ps) and clk_ed (-92.3 ps, 64
  endpoints) with ideal clocks, against -18.5 ps and met in run 07. Both
  modes of the sign-off run hold scan_en constant, so only the flow's
  constraints time these paths.

- The ECO stage stops in its setup repair on run 09's routed database
  (RSZ-0074, a placement buffer's net with a global route to 1 of its 15
  pins), also after a fresh global route, so `make signoff` stops there
  until the cause is found. `ECO=0` streams the routed database instead.

- The sign-off command's `rtl` check finds 548 registers of run 09's final
  netlist whose next state differs from the RTL, because synthesis recoded
  the unpack engine's `s1_kind` one-hot under its old name and width. A
  module-level proof with the right pairing shows the engine equivalent.
  Synthesis keeps `s1_kind` binary from ecc0948, which no layout has used
  yet. The check's 219 undecided registers were not examined.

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
`NUM_ENGINES` (4 to 6) sizes the engine pool. `ROUTE_PASSES` and `ECO_PASSES` stop the detailed
router after the pass of that number, counted from 0, in the route and ECO
stages, so that a trial reaches the GDS however dirty (run 09 used
`ROUTE_PASSES=0 ECO=0`).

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
