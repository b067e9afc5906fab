# sbuf functional mode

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

# Hold scan and test logic in their functional state
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Hold scan_in low too, because the chip drives it only while it tests the block. Each scan_out is gated by
# scan_en, so it needs no budget here either.
set_case_analysis 0 [get_ports scan_in]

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

# Asynchronous resets
# Bound each reset pin to one clk_sb period and drop its hold check. The pins are asynchronous. While test_mode is
# low, rst_ed_n reaches the clear pins of its clearing synchronizer and, through the clear-to-output arcs, the D
# pins of every register that rst_ed drives. rst_sb_n, rst_rec_n and rst_ring_n reach only the D pins of the first
# stages of the sampling synchronizers for rst_sb, rst_fifo_ed, rst_port_sb and rst_ring. In test_mode every pin
# drives its reset net directly, and so the D pins of every register behind it.
set_max_delay 937.5 -from [get_ports {rst_sb_n rst_rec_n rst_ed_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_sb_n rst_rec_n rst_ed_n rst_ring_n}]

# Ingress FIFO crossings
# Bound the Gray write pointer and the FIFO words to one clk_sb period and drop hold. A bound below the faster
# period keeps the pointer bits within one sampling edge of each other, and a word is read only after its pointer
# has passed the two-flop synchronizer.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk_ed] -to [get_clocks clk_sb]
set_false_path -hold -from [get_clocks clk_ed] -to [get_clocks clk_sb]

# Bound the Gray read pointer and core_ready into clk_ed to one clk_sb period and drop hold. Both end in
# two-flop synchronizers.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk_sb] -to [get_clocks clk_ed]
set_false_path -hold -from [get_clocks clk_sb] -to [get_clocks clk_ed]

# Ring node handshake
# Bound the request and its held address and data to one clk_sb period and drop hold. The request ends in a
# two-flop synchronizer, and the address and data stay stable until the acknowledge returns.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_sb]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_sb]

# Bound the acknowledge and its held read data to one clk_sb period and drop hold. The acknowledge ends in a
# two-flop synchronizer, and the read data stays stable until the request falls.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk_sb] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_sb] -to [get_clocks clk_ring]

# Scan chain crossings
# The chains pass from clk_rec to clk_ed and from clk_ed to clk_ring through lockup latches, which are the only
# paths between these clocks. With scan_en held low here each flop takes D, so the paths into SI carry no data in
# this mode, and shift times them for setup and hold with the four clocks from one source. Bound them to one
# clk_sb period and drop hold, as for the functional crossings.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk_rec] -to [get_clocks clk_ed]
set_false_path -hold -from [get_clocks clk_rec] -to [get_clocks clk_ed]
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk_ed] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ed] -to [get_clocks clk_ring]
