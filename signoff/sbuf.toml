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
reason = "asynchronous reset pins, each released through sbuf_reset_sync in every domain that it resets; rst_sb_n, rst_rec_n and rst_ring_n are sampled at both edges by it, since logic that keeps running, or an output, reads what they reset"

# Feed points at the assumed bump array: each 16 um pad joins the M9 straps of its net that it covers, so each
# such strap is fed every 2 um along the 16 um under the pad
# (scripts/power_sources.tcl prints them from the database with the grid)
[power]
sources.VDD = [
  ["M9", 19.160, 17.000], ["M9", 29.160, 17.000], ["M9", 69.160, 17.000], ["M9", 79.160, 17.000],
  ["M9", 119.160, 17.000], ["M9", 129.160, 17.000], ["M9", 169.160, 17.000], ["M9", 179.160, 17.000],
  ["M9", 219.160, 17.000], ["M9", 229.160, 17.000], ["M9", 269.160, 17.000], ["M9", 279.160, 17.000],
  ["M9", 19.160, 19.000], ["M9", 29.160, 19.000], ["M9", 69.160, 19.000], ["M9", 79.160, 19.000],
  ["M9", 119.160, 19.000], ["M9", 129.160, 19.000], ["M9", 169.160, 19.000], ["M9", 179.160, 19.000],
  ["M9", 219.160, 19.000], ["M9", 229.160, 19.000], ["M9", 269.160, 19.000], ["M9", 279.160, 19.000],
  ["M9", 19.160, 21.000], ["M9", 29.160, 21.000], ["M9", 69.160, 21.000], ["M9", 79.160, 21.000],
  ["M9", 119.160, 21.000], ["M9", 129.160, 21.000], ["M9", 169.160, 21.000], ["M9", 179.160, 21.000],
  ["M9", 219.160, 21.000], ["M9", 229.160, 21.000], ["M9", 269.160, 21.000], ["M9", 279.160, 21.000],
  ["M9", 19.160, 23.000], ["M9", 29.160, 23.000], ["M9", 69.160, 23.000], ["M9", 79.160, 23.000],
  ["M9", 119.160, 23.000], ["M9", 129.160, 23.000], ["M9", 169.160, 23.000], ["M9", 179.160, 23.000],
  ["M9", 219.160, 23.000], ["M9", 229.160, 23.000], ["M9", 269.160, 23.000], ["M9", 279.160, 23.000],
  ["M9", 19.160, 25.000], ["M9", 29.160, 25.000], ["M9", 69.160, 25.000], ["M9", 79.160, 25.000],
  ["M9", 119.160, 25.000], ["M9", 129.160, 25.000], ["M9", 169.160, 25.000], ["M9", 179.160, 25.000],
  ["M9", 219.160, 25.000], ["M9", 229.160, 25.000], ["M9", 269.160, 25.000], ["M9", 279.160, 25.000],
  ["M9", 19.160, 27.000], ["M9", 29.160, 27.000], ["M9", 69.160, 27.000], ["M9", 79.160, 27.000],
  ["M9", 119.160, 27.000], ["M9", 129.160, 27.000], ["M9", 169.160, 27.000], ["M9", 179.160, 27.000],
  ["M9", 219.160, 27.000], ["M9", 229.160, 27.000], ["M9", 269.160, 27.000], ["M9", 279.160, 27.000],
  ["M9", 19.160, 29.000], ["M9", 29.160, 29.000], ["M9", 69.160, 29.000], ["M9", 79.160, 29.000],
  ["M9", 119.160, 29.000], ["M9", 129.160, 29.000], ["M9", 169.160, 29.000], ["M9", 179.160, 29.000],
  ["M9", 219.160, 29.000], ["M9", 229.160, 29.000], ["M9", 269.160, 29.000], ["M9", 279.160, 29.000],
  ["M9", 19.160, 31.000], ["M9", 29.160, 31.000], ["M9", 69.160, 31.000], ["M9", 79.160, 31.000],
  ["M9", 119.160, 31.000], ["M9", 129.160, 31.000], ["M9", 169.160, 31.000], ["M9", 179.160, 31.000],
  ["M9", 219.160, 31.000], ["M9", 229.160, 31.000], ["M9", 269.160, 31.000], ["M9", 279.160, 31.000],
  ["M9", 19.160, 33.000], ["M9", 29.160, 33.000], ["M9", 69.160, 33.000], ["M9", 79.160, 33.000],
  ["M9", 119.160, 33.000], ["M9", 129.160, 33.000], ["M9", 169.160, 33.000], ["M9", 179.160, 33.000],
  ["M9", 219.160, 33.000], ["M9", 229.160, 33.000], ["M9", 269.160, 33.000], ["M9", 279.160, 33.000],
  ["M9", 19.160, 67.000], ["M9", 29.160, 67.000], ["M9", 69.160, 67.000], ["M9", 79.160, 67.000],
  ["M9", 119.160, 67.000], ["M9", 129.160, 67.000], ["M9", 169.160, 67.000], ["M9", 179.160, 67.000],
  ["M9", 219.160, 67.000], ["M9", 229.160, 67.000], ["M9", 269.160, 67.000], ["M9", 279.160, 67.000],
  ["M9", 19.160, 69.000], ["M9", 29.160, 69.000], ["M9", 69.160, 69.000], ["M9", 79.160, 69.000],
  ["M9", 119.160, 69.000], ["M9", 129.160, 69.000], ["M9", 169.160, 69.000], ["M9", 179.160, 69.000],
  ["M9", 219.160, 69.000], ["M9", 229.160, 69.000], ["M9", 269.160, 69.000], ["M9", 279.160, 69.000],
  ["M9", 19.160, 71.000], ["M9", 29.160, 71.000], ["M9", 69.160, 71.000], ["M9", 79.160, 71.000],
  ["M9", 119.160, 71.000], ["M9", 129.160, 71.000], ["M9", 169.160, 71.000], ["M9", 179.160, 71.000],
  ["M9", 219.160, 71.000], ["M9", 229.160, 71.000], ["M9", 269.160, 71.000], ["M9", 279.160, 71.000],
  ["M9", 19.160, 73.000], ["M9", 29.160, 73.000], ["M9", 69.160, 73.000], ["M9", 79.160, 73.000],
  ["M9", 119.160, 73.000], ["M9", 129.160, 73.000], ["M9", 169.160, 73.000], ["M9", 179.160, 73.000],
  ["M9", 219.160, 73.000], ["M9", 229.160, 73.000], ["M9", 269.160, 73.000], ["M9", 279.160, 73.000],
  ["M9", 19.160, 75.000], ["M9", 29.160, 75.000], ["M9", 69.160, 75.000], ["M9", 79.160, 75.000],
  ["M9", 119.160, 75.000], ["M9", 129.160, 75.000], ["M9", 169.160, 75.000], ["M9", 179.160, 75.000],
  ["M9", 219.160, 75.000], ["M9", 229.160, 75.000], ["M9", 269.160, 75.000], ["M9", 279.160, 75.000],
  ["M9", 19.160, 77.000], ["M9", 29.160, 77.000], ["M9", 69.160, 77.000], ["M9", 79.160, 77.000],
  ["M9", 119.160, 77.000], ["M9", 129.160, 77.000], ["M9", 169.160, 77.000], ["M9", 179.160, 77.000],
  ["M9", 219.160, 77.000], ["M9", 229.160, 77.000], ["M9", 269.160, 77.000], ["M9", 279.160, 77.000],
  ["M9", 19.160, 79.000], ["M9", 29.160, 79.000], ["M9", 69.160, 79.000], ["M9", 79.160, 79.000],
  ["M9", 119.160, 79.000], ["M9", 129.160, 79.000], ["M9", 169.160, 79.000], ["M9", 179.160, 79.000],
  ["M9", 219.160, 79.000], ["M9", 229.160, 79.000], ["M9", 269.160, 79.000], ["M9", 279.160, 79.000],
  ["M9", 19.160, 81.000], ["M9", 29.160, 81.000], ["M9", 69.160, 81.000], ["M9", 79.160, 81.000],
  ["M9", 119.160, 81.000], ["M9", 129.160, 81.000], ["M9", 169.160, 81.000], ["M9", 179.160, 81.000],
  ["M9", 219.160, 81.000], ["M9", 229.160, 81.000], ["M9", 269.160, 81.000], ["M9", 279.160, 81.000],
  ["M9", 19.160, 83.000], ["M9", 29.160, 83.000], ["M9", 69.160, 83.000], ["M9", 79.160, 83.000],
  ["M9", 119.160, 83.000], ["M9", 129.160, 83.000], ["M9", 169.160, 83.000], ["M9", 179.160, 83.000],
  ["M9", 219.160, 83.000], ["M9", 229.160, 83.000], ["M9", 269.160, 83.000], ["M9", 279.160, 83.000],
  ["M9", 19.160, 117.000], ["M9", 29.160, 117.000], ["M9", 69.160, 117.000], ["M9", 79.160, 117.000],
  ["M9", 119.160, 117.000], ["M9", 129.160, 117.000], ["M9", 169.160, 117.000], ["M9", 179.160, 117.000],
  ["M9", 219.160, 117.000], ["M9", 229.160, 117.000], ["M9", 269.160, 117.000], ["M9", 279.160, 117.000],
  ["M9", 19.160, 119.000], ["M9", 29.160, 119.000], ["M9", 69.160, 119.000], ["M9", 79.160, 119.000],
  ["M9", 119.160, 119.000], ["M9", 129.160, 119.000], ["M9", 169.160, 119.000], ["M9", 179.160, 119.000],
  ["M9", 219.160, 119.000], ["M9", 229.160, 119.000], ["M9", 269.160, 119.000], ["M9", 279.160, 119.000],
  ["M9", 19.160, 121.000], ["M9", 29.160, 121.000], ["M9", 69.160, 121.000], ["M9", 79.160, 121.000],
  ["M9", 119.160, 121.000], ["M9", 129.160, 121.000], ["M9", 169.160, 121.000], ["M9", 179.160, 121.000],
  ["M9", 219.160, 121.000], ["M9", 229.160, 121.000], ["M9", 269.160, 121.000], ["M9", 279.160, 121.000],
  ["M9", 19.160, 123.000], ["M9", 29.160, 123.000], ["M9", 69.160, 123.000], ["M9", 79.160, 123.000],
  ["M9", 119.160, 123.000], ["M9", 129.160, 123.000], ["M9", 169.160, 123.000], ["M9", 179.160, 123.000],
  ["M9", 219.160, 123.000], ["M9", 229.160, 123.000], ["M9", 269.160, 123.000], ["M9", 279.160, 123.000],
  ["M9", 19.160, 125.000], ["M9", 29.160, 125.000], ["M9", 69.160, 125.000], ["M9", 79.160, 125.000],
  ["M9", 119.160, 125.000], ["M9", 129.160, 125.000], ["M9", 169.160, 125.000], ["M9", 179.160, 125.000],
  ["M9", 219.160, 125.000], ["M9", 229.160, 125.000], ["M9", 269.160, 125.000], ["M9", 279.160, 125.000],
  ["M9", 19.160, 127.000], ["M9", 29.160, 127.000], ["M9", 69.160, 127.000], ["M9", 79.160, 127.000],
  ["M9", 119.160, 127.000], ["M9", 129.160, 127.000], ["M9", 169.160, 127.000], ["M9", 179.160, 127.000],
  ["M9", 219.160, 127.000], ["M9", 229.160, 127.000], ["M9", 269.160, 127.000], ["M9", 279.160, 127.000],
  ["M9", 19.160, 129.000], ["M9", 29.160, 129.000], ["M9", 69.160, 129.000], ["M9", 79.160, 129.000],
  ["M9", 119.160, 129.000], ["M9", 129.160, 129.000], ["M9", 169.160, 129.000], ["M9", 179.160, 129.000],
  ["M9", 219.160, 129.000], ["M9", 229.160, 129.000], ["M9", 269.160, 129.000], ["M9", 279.160, 129.000],
  ["M9", 19.160, 131.000], ["M9", 29.160, 131.000], ["M9", 69.160, 131.000], ["M9", 79.160, 131.000],
  ["M9", 119.160, 131.000], ["M9", 129.160, 131.000], ["M9", 169.160, 131.000], ["M9", 179.160, 131.000],
  ["M9", 219.160, 131.000], ["M9", 229.160, 131.000], ["M9", 269.160, 131.000], ["M9", 279.160, 131.000],
  ["M9", 19.160, 133.000], ["M9", 29.160, 133.000], ["M9", 69.160, 133.000], ["M9", 79.160, 133.000],
  ["M9", 119.160, 133.000], ["M9", 129.160, 133.000], ["M9", 169.160, 133.000], ["M9", 179.160, 133.000],
  ["M9", 219.160, 133.000], ["M9", 229.160, 133.000], ["M9", 269.160, 133.000], ["M9", 279.160, 133.000],
  ["M9", 19.160, 167.000], ["M9", 29.160, 167.000], ["M9", 69.160, 167.000], ["M9", 79.160, 167.000],
  ["M9", 119.160, 167.000], ["M9", 129.160, 167.000], ["M9", 169.160, 167.000], ["M9", 179.160, 167.000],
  ["M9", 219.160, 167.000], ["M9", 229.160, 167.000], ["M9", 269.160, 167.000], ["M9", 279.160, 167.000],
  ["M9", 19.160, 169.000], ["M9", 29.160, 169.000], ["M9", 69.160, 169.000], ["M9", 79.160, 169.000],
  ["M9", 119.160, 169.000], ["M9", 129.160, 169.000], ["M9", 169.160, 169.000], ["M9", 179.160, 169.000],
  ["M9", 219.160, 169.000], ["M9", 229.160, 169.000], ["M9", 269.160, 169.000], ["M9", 279.160, 169.000],
  ["M9", 19.160, 171.000], ["M9", 29.160, 171.000], ["M9", 69.160, 171.000], ["M9", 79.160, 171.000],
  ["M9", 119.160, 171.000], ["M9", 129.160, 171.000], ["M9", 169.160, 171.000], ["M9", 179.160, 171.000],
  ["M9", 219.160, 171.000], ["M9", 229.160, 171.000], ["M9", 269.160, 171.000], ["M9", 279.160, 171.000],
  ["M9", 19.160, 173.000], ["M9", 29.160, 173.000], ["M9", 69.160, 173.000], ["M9", 79.160, 173.000],
  ["M9", 119.160, 173.000], ["M9", 129.160, 173.000], ["M9", 169.160, 173.000], ["M9", 179.160, 173.000],
  ["M9", 219.160, 173.000], ["M9", 229.160, 173.000], ["M9", 269.160, 173.000], ["M9", 279.160, 173.000],
  ["M9", 19.160, 175.000], ["M9", 29.160, 175.000], ["M9", 69.160, 175.000], ["M9", 79.160, 175.000],
  ["M9", 119.160, 175.000], ["M9", 129.160, 175.000], ["M9", 169.160, 175.000], ["M9", 179.160, 175.000],
  ["M9", 219.160, 175.000], ["M9", 229.160, 175.000], ["M9", 269.160, 175.000], ["M9", 279.160, 175.000],
  ["M9", 19.160, 177.000], ["M9", 29.160, 177.000], ["M9", 69.160, 177.000], ["M9", 79.160, 177.000],
  ["M9", 119.160, 177.000], ["M9", 129.160, 177.000], ["M9", 169.160, 177.000], ["M9", 179.160, 177.000],
  ["M9", 219.160, 177.000], ["M9", 229.160, 177.000], ["M9", 269.160, 177.000], ["M9", 279.160, 177.000],
  ["M9", 19.160, 179.000], ["M9", 29.160, 179.000], ["M9", 69.160, 179.000], ["M9", 79.160, 179.000],
  ["M9", 119.160, 179.000], ["M9", 129.160, 179.000], ["M9", 169.160, 179.000], ["M9", 179.160, 179.000],
  ["M9", 219.160, 179.000], ["M9", 229.160, 179.000], ["M9", 269.160, 179.000], ["M9", 279.160, 179.000],
  ["M9", 19.160, 181.000], ["M9", 29.160, 181.000], ["M9", 69.160, 181.000], ["M9", 79.160, 181.000],
  ["M9", 119.160, 181.000], ["M9", 129.160, 181.000], ["M9", 169.160, 181.000], ["M9", 179.160, 181.000],
  ["M9", 219.160, 181.000], ["M9", 229.160, 181.000], ["M9", 269.160, 181.000], ["M9", 279.160, 181.000],
  ["M9", 19.160, 183.000], ["M9", 29.160, 183.000], ["M9", 69.160, 183.000], ["M9", 79.160, 183.000],
  ["M9", 119.160, 183.000], ["M9", 129.160, 183.000], ["M9", 169.160, 183.000], ["M9", 179.160, 183.000],
  ["M9", 219.160, 183.000], ["M9", 229.160, 183.000], ["M9", 269.160, 183.000], ["M9", 279.160, 183.000]
]
sources.VSS = [
  ["M9", 44.160, 42.000], ["M9", 54.160, 42.000], ["M9", 94.160, 42.000], ["M9", 104.160, 42.000],
  ["M9", 144.160, 42.000], ["M9", 154.160, 42.000], ["M9", 194.160, 42.000], ["M9", 204.160, 42.000],
  ["M9", 244.160, 42.000], ["M9", 254.160, 42.000], ["M9", 44.160, 44.000], ["M9", 54.160, 44.000],
  ["M9", 94.160, 44.000], ["M9", 104.160, 44.000], ["M9", 144.160, 44.000], ["M9", 154.160, 44.000],
  ["M9", 194.160, 44.000], ["M9", 204.160, 44.000], ["M9", 244.160, 44.000], ["M9", 254.160, 44.000],
  ["M9", 44.160, 46.000], ["M9", 54.160, 46.000], ["M9", 94.160, 46.000], ["M9", 104.160, 46.000],
  ["M9", 144.160, 46.000], ["M9", 154.160, 46.000], ["M9", 194.160, 46.000], ["M9", 204.160, 46.000],
  ["M9", 244.160, 46.000], ["M9", 254.160, 46.000], ["M9", 44.160, 48.000], ["M9", 54.160, 48.000],
  ["M9", 94.160, 48.000], ["M9", 104.160, 48.000], ["M9", 144.160, 48.000], ["M9", 154.160, 48.000],
  ["M9", 194.160, 48.000], ["M9", 204.160, 48.000], ["M9", 244.160, 48.000], ["M9", 254.160, 48.000],
  ["M9", 44.160, 50.000], ["M9", 54.160, 50.000], ["M9", 94.160, 50.000], ["M9", 104.160, 50.000],
  ["M9", 144.160, 50.000], ["M9", 154.160, 50.000], ["M9", 194.160, 50.000], ["M9", 204.160, 50.000],
  ["M9", 244.160, 50.000], ["M9", 254.160, 50.000], ["M9", 44.160, 52.000], ["M9", 54.160, 52.000],
  ["M9", 94.160, 52.000], ["M9", 104.160, 52.000], ["M9", 144.160, 52.000], ["M9", 154.160, 52.000],
  ["M9", 194.160, 52.000], ["M9", 204.160, 52.000], ["M9", 244.160, 52.000], ["M9", 254.160, 52.000],
  ["M9", 44.160, 54.000], ["M9", 54.160, 54.000], ["M9", 94.160, 54.000], ["M9", 104.160, 54.000],
  ["M9", 144.160, 54.000], ["M9", 154.160, 54.000], ["M9", 194.160, 54.000], ["M9", 204.160, 54.000],
  ["M9", 244.160, 54.000], ["M9", 254.160, 54.000], ["M9", 44.160, 56.000], ["M9", 54.160, 56.000],
  ["M9", 94.160, 56.000], ["M9", 104.160, 56.000], ["M9", 144.160, 56.000], ["M9", 154.160, 56.000],
  ["M9", 194.160, 56.000], ["M9", 204.160, 56.000], ["M9", 244.160, 56.000], ["M9", 254.160, 56.000],
  ["M9", 44.160, 58.000], ["M9", 54.160, 58.000], ["M9", 94.160, 58.000], ["M9", 104.160, 58.000],
  ["M9", 144.160, 58.000], ["M9", 154.160, 58.000], ["M9", 194.160, 58.000], ["M9", 204.160, 58.000],
  ["M9", 244.160, 58.000], ["M9", 254.160, 58.000], ["M9", 44.160, 92.000], ["M9", 54.160, 92.000],
  ["M9", 94.160, 92.000], ["M9", 104.160, 92.000], ["M9", 144.160, 92.000], ["M9", 154.160, 92.000],
  ["M9", 194.160, 92.000], ["M9", 204.160, 92.000], ["M9", 244.160, 92.000], ["M9", 254.160, 92.000],
  ["M9", 44.160, 94.000], ["M9", 54.160, 94.000], ["M9", 94.160, 94.000], ["M9", 104.160, 94.000],
  ["M9", 144.160, 94.000], ["M9", 154.160, 94.000], ["M9", 194.160, 94.000], ["M9", 204.160, 94.000],
  ["M9", 244.160, 94.000], ["M9", 254.160, 94.000], ["M9", 44.160, 96.000], ["M9", 54.160, 96.000],
  ["M9", 94.160, 96.000], ["M9", 104.160, 96.000], ["M9", 144.160, 96.000], ["M9", 154.160, 96.000],
  ["M9", 194.160, 96.000], ["M9", 204.160, 96.000], ["M9", 244.160, 96.000], ["M9", 254.160, 96.000],
  ["M9", 44.160, 98.000], ["M9", 54.160, 98.000], ["M9", 94.160, 98.000], ["M9", 104.160, 98.000],
  ["M9", 144.160, 98.000], ["M9", 154.160, 98.000], ["M9", 194.160, 98.000], ["M9", 204.160, 98.000],
  ["M9", 244.160, 98.000], ["M9", 254.160, 98.000], ["M9", 44.160, 100.000], ["M9", 54.160, 100.000],
  ["M9", 94.160, 100.000], ["M9", 104.160, 100.000], ["M9", 144.160, 100.000], ["M9", 154.160, 100.000],
  ["M9", 194.160, 100.000], ["M9", 204.160, 100.000], ["M9", 244.160, 100.000], ["M9", 254.160, 100.000],
  ["M9", 44.160, 102.000], ["M9", 54.160, 102.000], ["M9", 94.160, 102.000], ["M9", 104.160, 102.000],
  ["M9", 144.160, 102.000], ["M9", 154.160, 102.000], ["M9", 194.160, 102.000], ["M9", 204.160, 102.000],
  ["M9", 244.160, 102.000], ["M9", 254.160, 102.000], ["M9", 44.160, 104.000], ["M9", 54.160, 104.000],
  ["M9", 94.160, 104.000], ["M9", 104.160, 104.000], ["M9", 144.160, 104.000], ["M9", 154.160, 104.000],
  ["M9", 194.160, 104.000], ["M9", 204.160, 104.000], ["M9", 244.160, 104.000], ["M9", 254.160, 104.000],
  ["M9", 44.160, 106.000], ["M9", 54.160, 106.000], ["M9", 94.160, 106.000], ["M9", 104.160, 106.000],
  ["M9", 144.160, 106.000], ["M9", 154.160, 106.000], ["M9", 194.160, 106.000], ["M9", 204.160, 106.000],
  ["M9", 244.160, 106.000], ["M9", 254.160, 106.000], ["M9", 44.160, 108.000], ["M9", 54.160, 108.000],
  ["M9", 94.160, 108.000], ["M9", 104.160, 108.000], ["M9", 144.160, 108.000], ["M9", 154.160, 108.000],
  ["M9", 194.160, 108.000], ["M9", 204.160, 108.000], ["M9", 244.160, 108.000], ["M9", 254.160, 108.000],
  ["M9", 44.160, 142.000], ["M9", 54.160, 142.000], ["M9", 94.160, 142.000], ["M9", 104.160, 142.000],
  ["M9", 144.160, 142.000], ["M9", 154.160, 142.000], ["M9", 194.160, 142.000], ["M9", 204.160, 142.000],
  ["M9", 244.160, 142.000], ["M9", 254.160, 142.000], ["M9", 44.160, 144.000], ["M9", 54.160, 144.000],
  ["M9", 94.160, 144.000], ["M9", 104.160, 144.000], ["M9", 144.160, 144.000], ["M9", 154.160, 144.000],
  ["M9", 194.160, 144.000], ["M9", 204.160, 144.000], ["M9", 244.160, 144.000], ["M9", 254.160, 144.000],
  ["M9", 44.160, 146.000], ["M9", 54.160, 146.000], ["M9", 94.160, 146.000], ["M9", 104.160, 146.000],
  ["M9", 144.160, 146.000], ["M9", 154.160, 146.000], ["M9", 194.160, 146.000], ["M9", 204.160, 146.000],
  ["M9", 244.160, 146.000], ["M9", 254.160, 146.000], ["M9", 44.160, 148.000], ["M9", 54.160, 148.000],
  ["M9", 94.160, 148.000], ["M9", 104.160, 148.000], ["M9", 144.160, 148.000], ["M9", 154.160, 148.000],
  ["M9", 194.160, 148.000], ["M9", 204.160, 148.000], ["M9", 244.160, 148.000], ["M9", 254.160, 148.000],
  ["M9", 44.160, 150.000], ["M9", 54.160, 150.000], ["M9", 94.160, 150.000], ["M9", 104.160, 150.000],
  ["M9", 144.160, 150.000], ["M9", 154.160, 150.000], ["M9", 194.160, 150.000], ["M9", 204.160, 150.000],
  ["M9", 244.160, 150.000], ["M9", 254.160, 150.000], ["M9", 44.160, 152.000], ["M9", 54.160, 152.000],
  ["M9", 94.160, 152.000], ["M9", 104.160, 152.000], ["M9", 144.160, 152.000], ["M9", 154.160, 152.000],
  ["M9", 194.160, 152.000], ["M9", 204.160, 152.000], ["M9", 244.160, 152.000], ["M9", 254.160, 152.000],
  ["M9", 44.160, 154.000], ["M9", 54.160, 154.000], ["M9", 94.160, 154.000], ["M9", 104.160, 154.000],
  ["M9", 144.160, 154.000], ["M9", 154.160, 154.000], ["M9", 194.160, 154.000], ["M9", 204.160, 154.000],
  ["M9", 244.160, 154.000], ["M9", 254.160, 154.000], ["M9", 44.160, 156.000], ["M9", 54.160, 156.000],
  ["M9", 94.160, 156.000], ["M9", 104.160, 156.000], ["M9", 144.160, 156.000], ["M9", 154.160, 156.000],
  ["M9", 194.160, 156.000], ["M9", 204.160, 156.000], ["M9", 244.160, 156.000], ["M9", 254.160, 156.000],
  ["M9", 44.160, 158.000], ["M9", 54.160, 158.000], ["M9", 94.160, 158.000], ["M9", 104.160, 158.000],
  ["M9", 144.160, 158.000], ["M9", 154.160, 158.000], ["M9", 194.160, 158.000], ["M9", 204.160, 158.000],
  ["M9", 244.160, 158.000], ["M9", 254.160, 158.000], ["M9", 44.160, 192.000], ["M9", 54.160, 192.000],
  ["M9", 94.160, 192.000], ["M9", 104.160, 192.000], ["M9", 144.160, 192.000], ["M9", 154.160, 192.000],
  ["M9", 194.160, 192.000], ["M9", 204.160, 192.000], ["M9", 244.160, 192.000], ["M9", 254.160, 192.000],
  ["M9", 44.160, 194.000], ["M9", 54.160, 194.000], ["M9", 94.160, 194.000], ["M9", 104.160, 194.000],
  ["M9", 144.160, 194.000], ["M9", 154.160, 194.000], ["M9", 194.160, 194.000], ["M9", 204.160, 194.000],
  ["M9", 244.160, 194.000], ["M9", 254.160, 194.000], ["M9", 44.160, 196.000], ["M9", 54.160, 196.000],
  ["M9", 94.160, 196.000], ["M9", 104.160, 196.000], ["M9", 144.160, 196.000], ["M9", 154.160, 196.000],
  ["M9", 194.160, 196.000], ["M9", 204.160, 196.000], ["M9", 244.160, 196.000], ["M9", 254.160, 196.000],
  ["M9", 44.160, 198.000], ["M9", 54.160, 198.000], ["M9", 94.160, 198.000], ["M9", 104.160, 198.000],
  ["M9", 144.160, 198.000], ["M9", 154.160, 198.000], ["M9", 194.160, 198.000], ["M9", 204.160, 198.000],
  ["M9", 244.160, 198.000], ["M9", 254.160, 198.000], ["M9", 44.160, 200.000], ["M9", 54.160, 200.000],
  ["M9", 94.160, 200.000], ["M9", 104.160, 200.000], ["M9", 144.160, 200.000], ["M9", 154.160, 200.000],
  ["M9", 194.160, 200.000], ["M9", 204.160, 200.000], ["M9", 244.160, 200.000], ["M9", 254.160, 200.000],
  ["M9", 44.160, 202.000], ["M9", 54.160, 202.000], ["M9", 94.160, 202.000], ["M9", 104.160, 202.000],
  ["M9", 144.160, 202.000], ["M9", 154.160, 202.000], ["M9", 194.160, 202.000], ["M9", 204.160, 202.000],
  ["M9", 244.160, 202.000], ["M9", 254.160, 202.000]
]

