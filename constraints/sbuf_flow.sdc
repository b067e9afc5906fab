# sbuf implementation constraints

# Clocks
create_clock -name clk_sb -period 937.5 [get_ports clk_sb]
create_clock -name clk_rec -period 1875 -waveform {0 937.5} [get_ports clk_rec]
create_clock -name clk_ed -period 1250 [get_ports clk_ed]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

set_clock_uncertainty -setup 30 [get_clocks clk_sb]
set_clock_uncertainty -setup 50 [get_clocks clk_rec]
set_clock_uncertainty -setup 35 [get_clocks clk_ed]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks {clk_sb clk_rec clk_ed clk_ring}]

# Take the larger figure across the 2:1 crossing, because either tree may drift
set_clock_uncertainty -setup 50 -from [get_clocks clk_sb] -to [get_clocks clk_rec]
set_clock_uncertainty -setup 50 -from [get_clocks clk_rec] -to [get_clocks clk_sb]
set_clock_uncertainty -hold 8 -from [get_clocks clk_sb] -to [get_clocks clk_rec]
set_clock_uncertainty -hold 8 -from [get_clocks clk_rec] -to [get_clocks clk_sb]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the SRAM derate to 10%, because the macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

# Ingress lanes on clk_ed
set outside [at_mean_arrival clk_ed]
set_input_delay {*}$outside -max 500 [get_ports {ingress*_data ingress*_tag ingress*_valid}]
set_input_delay {*}$outside -min 0 [get_ports {ingress*_data ingress*_tag ingress*_valid}]
set_output_delay {*}$outside -max 500 [get_ports ingress*_ready]
set_output_delay {*}$outside -min 0 [get_ports ingress*_ready]

# AXI master on clk_sb
set outside [at_mean_arrival clk_sb]
set axi_inputs [get_ports {axi_awready axi_wready axi_bresp axi_bvalid axi_arready axi_rdata axi_rresp axi_rlast axi_rvalid}]
set axi_outputs [get_ports {axi_awaddr axi_awlen axi_awvalid axi_wdata axi_wlast axi_wvalid axi_bready axi_araddr axi_arlen axi_arvalid axi_rready}]
set_input_delay {*}$outside -max 470 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 470 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# Refill ports on clk_rec
set outside [at_mean_arrival clk_rec]
set refill_inputs [get_ports {refill*_req_row refill*_req_valid refill*_rsp_ready}]
set refill_outputs [get_ports {refill*_req_ready refill*_rsp_data refill*_rsp_tag refill*_rsp_valid refill*_rsp_last}]
set_input_delay {*}$outside -max 840 $refill_inputs
set_input_delay {*}$outside -min 0 $refill_inputs
set_output_delay {*}$outside -max 840 $refill_outputs
set_output_delay {*}$outside -min 0 $refill_outputs

# Register ring on clk_ring
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 5000 [get_ports ring_in]
set_input_delay {*}$outside -min 0 [get_ports ring_in]
set_output_delay {*}$outside -max 5000 [get_ports ring_out]
set_output_delay {*}$outside -min 0 [get_ports ring_out]

# Scan ports
# Time the scan ports against the mean clk_sb arrival for hold, as shift does, and bound their setup to one clk_sb
# period, because the chains run through every clock domain and no functional clock owns them.
set outside [at_mean_arrival clk_sb]
set_input_delay {*}$outside 0 [get_ports scan_in]
set_output_delay {*}$outside 0 [get_ports scan_out]
set_max_delay 937.5 -from [get_ports scan_in]
set_max_delay 937.5 -to [get_ports scan_out]

# Test controls
# Leave scan_en and test_mode free, so that both the functional and the shift paths behind every clock gate get
# repaired. Clock the pins on clk_sb so that the enable pins they reach are constrained, bound them to one clk_sb
# period and drop their hold check, because the tester must change them only while the clocks are stopped.
set outside [at_mean_arrival clk_sb]
set_input_delay {*}$outside 0 [get_ports {scan_en test_mode}]
set_max_delay 937.5 -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]

# Asynchronous resets
# Bound each reset pin to one clk_sb period and drop its hold check. The pins are asynchronous and reach the clear
# pins of the reset synchronizers, and every register through the test_mode bypass.
set_max_delay 937.5 -from [get_ports {rst_sb_n rst_rec_n rst_ed_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_sb_n rst_rec_n rst_ed_n rst_ring_n}]

# Drop the paths from rst_ring_n and test_mode to ring_out. They exist only through the test_mode bypass of the
# ring reset, which this file leaves free: func holds test_mode at 0, where ring_out's select comes from the
# synchronizer's flip-flop, and shift holds test_mode and the reset pins at 1.
set_false_path -from [get_ports {rst_ring_n test_mode}] -to [get_ports ring_out]

# Clock domain crossings
# Bound every crossing between asynchronous clocks to one clk_sb period and keep its hold check. In shift the
# four clocks come from one tester source, so these paths see a same-edge hold check there, and the aligned edges
# here give the repair the same check.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk_ed] -to [get_clocks clk_sb]
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk_sb] -to [get_clocks clk_ed]
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_sb]
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk_sb] -to [get_clocks clk_ring]

# The other pairs of asynchronous clocks share no functional path; only the scan chains cross between them,
# through a lockup latch at each change of domain. Bound them the same way, so that those crossings are not
# timed against the nearest pair of unrelated edges (312.5 ps from a clk_rec fall to a clk_ed rise).
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk_rec] -to [get_clocks clk_ed]
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk_ed] -to [get_clocks clk_rec]
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk_rec] -to [get_clocks clk_ring]
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_rec]
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk_ed] -to [get_clocks clk_ring]
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_ed]
