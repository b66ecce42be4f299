set_units -time ps -capacitance fF
create_clock -name clk_mc -period 1111 [get_ports clk_mc]
set_input_delay -clock clk_mc 100 [get_ports data]
