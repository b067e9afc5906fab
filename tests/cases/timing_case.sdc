# Timing case clocks

create_clock -name clk_sb -period 937.5 [get_ports clk_sb]
create_clock -name clk_rec -period 1875 [get_ports clk_rec]
create_clock -name clk_ed -period 1250 [get_ports clk_ed]
set_input_delay -clock clk_sb 0 [get_ports d]
set_output_delay -clock clk_ed 0 [get_ports q]
