set_units -time ps -capacitance fF

# CLK_MC
# Scan shift runs every clock at 10 ns.
set shift_period 10000
create_clock -name clk_mc -period $shift_period [get_ports clk_mc]
set_clock_uncertainty -setup 300 [get_clocks clk_mc]
set_clock_uncertainty -hold 10 [get_clocks clk_mc]

# CLK_DFI_OUT
# The clock mux passes clk_mc to the clk_dfi registers and to dfi_clk, so the
# forwarded clock is clk_mc's copy at the port.
create_generated_clock -name clk_dfi_out -source [get_ports clk_mc] -divide_by 1 [get_ports dfi_clk]
set_clock_uncertainty -setup 300 [get_clocks clk_dfi_out]
set_clock_uncertainty -hold 10 [get_clocks clk_dfi_out]

# MODE
# Shift mode: the clock mux passes clk_mc, every clock gate is open and the
# scan flip-flops take their scan inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl

# DFI
# The DFI pins keep their functional budgets against the forwarded clock.
set dfi_outputs [get_ports {dfi_cs_p* dfi_address_p* dfi_wrdata* dfi_rddata_en}]
set dfi_inputs [get_ports {dfi_rddata[*] dfi_rddata_valid}]
set_output_delay -clock clk_dfi_out -max 890 $dfi_outputs
set_output_delay -clock clk_dfi_out -min -60 $dfi_outputs
set_input_delay -clock clk_dfi_out -max 1000 $dfi_inputs
set_input_delay -clock clk_dfi_out -min 150 $dfi_inputs

# dfi_clk keeps the DFI output budget, against clk_mc, since check_setup
# would else report the port as an unconstrained endpoint. It carries only
# the forwarded clock, which clk_dfi_out times at the pin.
set_output_delay -clock clk_mc -max 890 [get_ports dfi_clk]
set_output_delay -clock clk_mc -min -60 [get_ports dfi_clk]

# INNER EDGE AND SCAN
# Half of the shift period on each side of the pin, as in functional mode.
set clk_mc_ref [at_mean_arrival clk_mc]
set inner_budget [expr {0.5 * $shift_period}]
set inner_inputs [get_ports -filter "direction == input" {req_* wdat_* cfg_* scan_in*}]
set inner_outputs [get_ports -filter "direction == output" {req_* fetch_* fwd_* rdat_* scan_out*}]
set_input_delay {*}$clk_mc_ref -max $inner_budget $inner_inputs
set_input_delay {*}$clk_mc_ref -min 30 $inner_inputs
set_output_delay {*}$clk_mc_ref -max $inner_budget $inner_outputs
set_output_delay {*}$clk_mc_ref -min 0 $inner_outputs

# RESET
# rst_mc_n asserts asynchronously and is released through the partition's
# reset synchronizers: its paths are bounded to one shift period and have no
# hold requirement.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_mc_n]
set_false_path -hold -from [get_ports rst_mc_n]
