# sbuf scan shift mode

# Clocks
# Drive all four clock pins from one tester source at 100 MHz. The clocks keep their functional names and stay
# synchronous, so every chain that crosses domains through a lockup latch is timed.
create_clock -name clk_sb -period 10000 [get_ports clk_sb]
create_clock -name clk_rec -period 10000 [get_ports clk_rec]
create_clock -name clk_ed -period 10000 [get_ports clk_ed]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

set_clock_uncertainty -setup 300 [get_clocks {clk_sb clk_rec clk_ed clk_ring}]
set_clock_uncertainty -hold 8 [get_clocks {clk_sb clk_rec clk_ed clk_ring}]

# Hold the block in shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Keep every reset inactive, because the reset synchronizers are bypassed in test mode
set_case_analysis 1 [get_ports {rst_sb_n rst_rec_n rst_ed_n rst_ring_n}]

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

# Ingress lanes
set outside [at_mean_arrival clk_ed]
set_input_delay {*}$outside -max 4000 [get_ports {ingress*_data ingress*_tag ingress*_valid}]
set_input_delay {*}$outside -min 0 [get_ports {ingress*_data ingress*_tag ingress*_valid}]
set_output_delay {*}$outside -max 4000 [get_ports ingress*_ready]
set_output_delay {*}$outside -min 0 [get_ports ingress*_ready]

# AXI master
set outside [at_mean_arrival clk_sb]
set axi_inputs [get_ports {axi_awready axi_wready axi_bresp axi_bvalid axi_arready axi_rdata axi_rresp axi_rlast axi_rvalid}]
set axi_outputs [get_ports {axi_awaddr axi_awlen axi_awvalid axi_wdata axi_wlast axi_wvalid axi_bready axi_araddr axi_arlen axi_arvalid axi_rready}]
set_input_delay {*}$outside -max 4000 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 4000 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# Refill ports
set outside [at_mean_arrival clk_rec]
set refill_inputs [get_ports {refill*_req_row refill*_req_valid refill*_rsp_ready}]
set refill_outputs [get_ports {refill*_req_ready refill*_rsp_data refill*_rsp_tag refill*_rsp_valid refill*_rsp_last}]
set_input_delay {*}$outside -max 4000 $refill_inputs
set_input_delay {*}$outside -min 0 $refill_inputs
set_output_delay {*}$outside -max 4000 $refill_outputs
set_output_delay {*}$outside -min 0 $refill_outputs

# Register ring
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 4000 [get_ports ring_in]
set_input_delay {*}$outside -min 0 [get_ports ring_in]
set_output_delay {*}$outside -max 4000 [get_ports ring_out]
set_output_delay {*}$outside -min 0 [get_ports ring_out]

# Scan chains
set outside [at_mean_arrival clk_sb]
set_input_delay {*}$outside -max 4000 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 4000 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
