# sbuf sign-off limits

kind = "block"
kit = "asap7"
# planned cells: trial synthesis at four engines gave 92,915 against an early
# estimate of 50,000, and the plan was corrected to it
cells = 100000

# functional clocks
[[timing.clock]]
name = "clk_sb"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_rec"
modes = ["func"]
period_ns = 1.875
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = "clk_ed"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# scan shift on every clock pin
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# port budgets by interface
[[timing.port]]
name = "ingress*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "refill*"
modes = ["func"]
input_ns = [0.0, 0.840]
output_ns = [0.0, 0.840]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power at full load, estimated
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.0

# sustained rates and resident-row latency from the workload bench
[[goal]]
figure = "bench_ingress_rate"
min = 3.96

[[goal]]
figure = "bench_refill_rate"
min = 0.99

[[goal]]
figure = "bench_refill_latency_cycles"
max = 12

# outline at RTL freeze: 54% utilization at 1.4:1 of 31,526 um2 of cells and
# macros in the routed database of run 12, with a 2.16 um core margin
[[goal]]
figure = "die_area_um2"
max = 60520
