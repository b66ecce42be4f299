set_units -time ps -capacitance fF
create_clock -name clk_mc -period 1111 [get_ports clk_mc]
set_clock_uncertainty -hold 10 [get_clocks clk_mc]
set_input_delay -clock clk_mc -max 300 [get_ports data]
set_input_delay -clock clk_mc -min 100 [get_ports data]
set_output_delay -clock clk_mc -max 300 [get_ports result]
set_output_delay -clock clk_mc -min 0 [get_ports result]
