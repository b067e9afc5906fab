# sbuf: decode-ahead syntax buffer

`sbuf` is the syntax buffer of one decoding pipe of an 8K video decoder. It takes
syntax elements from the entropy cluster on four ingress lanes, packs each block
into a bit-packed record, appends the records to per-row chains of 2-kbit segments
in eight SRAM banks, writes every complete segment to a ring in DRAM over an AXI4
master, and serves any row back, out of order, on four refill ports through a pool
of unpack engines that decode one element per core cycle each. It is one flat
block in ASAP7 at 1066.7 MHz with 11 SRAM macros, four clocks (`clk_sb`,
`clk_rec`, `clk_ed`, `clk_ring`), two modes (`func`, `shift`) and three corners.

<img src="runs/r01_placed.png" width="420" alt="placed sbuf, run 01">

The design is **not signed off**. The RTL passes its self-checking bench, the
flow reaches scan-stitched placement, and routing, the clock tree and the whole
sign-off run are open. Every open item stands in `signoff/pending`.

## Targets and results

FIGURES_TABLE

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
