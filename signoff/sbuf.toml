# sbuf sign-off configuration

include = "signoff/sbuf.limits.toml"
design = "design.json"

# Scale the tools' time-outs for 92,000 cells and 11 macros, flat
patience = 3

# clk_rec is divided from the clk_sb source at the top, with rising edges aligned
related_clocks = [["clk_sb", "clk_rec"]]

[files]
synth = "build/sbuf/1_synth.v"
odb = "build/sbuf/sbuf_final.odb"
gds = "build/sbuf/sbuf.gds"

[[mode]]
name = "func"
sdc = ["constraints/sbuf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbuf_shift.sdc"]

# SRAMs with the bench's write-correct models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains, lockup latches and the scan_en gates on scan_out are added after placement, where the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awaddr[6]", "axi_awaddr[7]", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]", "axi_awlen", "axi_arlen"]
reason = "every burst is 8 beats of 32 bytes (AxLEN = 7) aligned to 256 bytes, so the low eight address bits are 0 and the lengths are fixed (Ports and registers, AXI master; Integration notes, AXI tie-offs)"

# Ingress FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo*.write_gray", "u_fifo*.write_bin[4]"]
reason = "Gray-coded write pointer into clk_sb, one sbuf_sync per bit. Synthesis merges its top bit with that of the binary pointer."

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo*.read_gray"]
reason = "Gray-coded read pointer into clk_ed, one sbuf_sync per bit"

[[crossing]]
scheme = "synchroniser"
from = ["core_ready"]
reason = "core ready level into the clk_ed side of every lane, one sbuf_sync per lane"

[[crossing]]
scheme = "qualified"
from = ["u_fifo*.g_entry*.word"]
reason = "FIFO words, read in clk_sb only at entries that the synchronized write pointer has passed"

# Ring node handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request"]
reason = "four-phase request into clk_sb"

[[crossing]]
scheme = "qualified"
from = ["u_ring.write_q", "u_ring.frame_q"]
reason = "access kind, address and write data, held from the raise of the request until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_q"]
reason = "four-phase acknowledge into clk_ring"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_q"]
reason = "read data, held from the raise of the acknowledge until the request falls"

# Resets, held inactive in shift
[[crossing]]
scheme = "reset"
from = ["rst_sb_n", "rst_rec_n", "rst_ed_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through sbuf_reset_sync in every domain that it resets"

# Feed points at the assumed bump array, one point on each M9 strap under a 16 um pad
# (scripts/power_sources.tcl prints them from the database with the grid)
[power]
sources.VDD = [
  ["M9", 19.160, 25.000], ["M9", 29.160, 25.000], ["M9", 69.160, 25.000], ["M9", 79.160, 25.000],
  ["M9", 119.160, 25.000], ["M9", 129.160, 25.000], ["M9", 169.160, 25.000], ["M9", 179.160, 25.000],
  ["M9", 219.160, 25.000], ["M9", 229.160, 25.000], ["M9", 269.160, 25.000], ["M9", 279.160, 25.000],
  ["M9", 19.160, 75.000], ["M9", 29.160, 75.000], ["M9", 69.160, 75.000], ["M9", 79.160, 75.000],
  ["M9", 119.160, 75.000], ["M9", 129.160, 75.000], ["M9", 169.160, 75.000], ["M9", 179.160, 75.000],
  ["M9", 219.160, 75.000], ["M9", 229.160, 75.000], ["M9", 269.160, 75.000], ["M9", 279.160, 75.000],
  ["M9", 19.160, 125.000], ["M9", 29.160, 125.000], ["M9", 69.160, 125.000], ["M9", 79.160, 125.000],
  ["M9", 119.160, 125.000], ["M9", 129.160, 125.000], ["M9", 169.160, 125.000], ["M9", 179.160, 125.000],
  ["M9", 219.160, 125.000], ["M9", 229.160, 125.000], ["M9", 269.160, 125.000], ["M9", 279.160, 125.000],
  ["M9", 19.160, 175.000], ["M9", 29.160, 175.000], ["M9", 69.160, 175.000], ["M9", 79.160, 175.000],
  ["M9", 119.160, 175.000], ["M9", 129.160, 175.000], ["M9", 169.160, 175.000], ["M9", 179.160, 175.000],
  ["M9", 219.160, 175.000], ["M9", 229.160, 175.000], ["M9", 269.160, 175.000], ["M9", 279.160, 175.000]
]
sources.VSS = [
  ["M9", 44.160, 50.000], ["M9", 54.160, 50.000], ["M9", 94.160, 50.000], ["M9", 104.160, 50.000],
  ["M9", 144.160, 50.000], ["M9", 154.160, 50.000], ["M9", 194.160, 50.000], ["M9", 204.160, 50.000],
  ["M9", 244.160, 50.000], ["M9", 254.160, 50.000], ["M9", 44.160, 100.000], ["M9", 54.160, 100.000],
  ["M9", 94.160, 100.000], ["M9", 104.160, 100.000], ["M9", 144.160, 100.000], ["M9", 154.160, 100.000],
  ["M9", 194.160, 100.000], ["M9", 204.160, 100.000], ["M9", 244.160, 100.000], ["M9", 254.160, 100.000],
  ["M9", 44.160, 150.000], ["M9", 54.160, 150.000], ["M9", 94.160, 150.000], ["M9", 104.160, 150.000],
  ["M9", 144.160, 150.000], ["M9", 154.160, 150.000], ["M9", 194.160, 150.000], ["M9", 204.160, 150.000],
  ["M9", 244.160, 150.000], ["M9", 254.160, 150.000], ["M9", 44.160, 200.000], ["M9", 54.160, 200.000],
  ["M9", 94.160, 200.000], ["M9", 104.160, 200.000], ["M9", 144.160, 200.000], ["M9", 154.160, 200.000],
  ["M9", 194.160, 200.000], ["M9", 204.160, 200.000], ["M9", 244.160, 200.000], ["M9", 254.160, 200.000]
]

