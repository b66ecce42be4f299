set_units -time ps -capacitance fF

# CLK_MC
set clk_mc_period 1111
create_clock -name clk_mc -period $clk_mc_period [get_ports clk_mc]
set_clock_uncertainty -setup 33 [get_clocks clk_mc]
set_clock_uncertainty -hold 10 [get_clocks clk_mc]

# CLK_DFI
# Declared on the divider's clock gate, not on its flip-flop, because a
# generated clock on a register output stops the clock tree builder. The gate
# opens on every second clk_mc cycle, so the clock rises on edges 1 and 5 of
# clk_mc and falls on edge 2.
set dfi_gate [get_pins u_clkdiv.u_dfi_gate.u_icg/GCLK]
create_generated_clock -name clk_dfi -source [get_ports clk_mc] -edges {1 2 5} $dfi_gate
set_clock_uncertainty -setup 67 [get_clocks clk_dfi]
set_clock_uncertainty -hold 10 [get_clocks clk_dfi]

# clk_mc stops at the loads of the divider's gate, so that the gate's output
# carries only clk_dfi and the clk_dfi registers are no clk_mc registers too.
# Stopped at the gate's own output, it would cut clk_dfi off from its master.
set dfi_gate_loads [get_pins -of_objects [get_nets -of_objects $dfi_gate] -filter "direction == input"]
set_sense -type clock -stop_propagation -clocks [get_clocks clk_mc] $dfi_gate_loads

# CLK_DFI_OUT
# The forwarded copy of clk_dfi on dfi_clk, which every DFI pin is timed
# against.
create_generated_clock -name clk_dfi_out -source $dfi_gate -divide_by 1 [get_ports dfi_clk]
set_clock_uncertainty -setup 67 [get_clocks clk_dfi_out]
set_clock_uncertainty -hold 10 [get_clocks clk_dfi_out]

# MODE
# Functional mode: the clock mux passes the divided clock and the scan
# flip-flops take their functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
# Outputs are valid 890 ps before the next edge at dfi_clk and held 60 ps
# after it. Read data arrives 150 to 1000 ps after the edge.
set dfi_outputs [get_ports {dfi_cs_p* dfi_address_p* dfi_wrdata* dfi_rddata_en}]
set dfi_inputs [get_ports {dfi_rddata[*] dfi_rddata_valid}]
set_output_delay -clock clk_dfi_out -max 890 $dfi_outputs
set_output_delay -clock clk_dfi_out -min -60 $dfi_outputs
set_input_delay -clock clk_dfi_out -max 1000 $dfi_inputs
set_input_delay -clock clk_dfi_out -min 150 $dfi_inputs

# dfi_clk keeps the DFI output budget, against clk_dfi, since check_setup
# would else report the port as an unconstrained endpoint. It carries only
# the forwarded clock, which clk_dfi_out times at the pin.
set_output_delay -clock clk_dfi -max 890 [get_ports dfi_clk]
set_output_delay -clock clk_dfi -min -60 [get_ports dfi_clk]

# INNER EDGE
# The top registers every inner-edge signal in the column next to the
# partition, so each side of the pin gets half of the clk_mc period.
set clk_mc_ref [at_mean_arrival clk_mc]
set inner_budget [expr {0.5 * $clk_mc_period}]
set inner_inputs [get_ports -filter "direction == input" {req_* wdat_* cfg_* scan_* test_mode}]
set inner_outputs [get_ports -filter "direction == output" {req_* fetch_* fwd_* rdat_* scan_out*}]
set_input_delay {*}$clk_mc_ref -max $inner_budget $inner_inputs
set_input_delay {*}$clk_mc_ref -min 30 $inner_inputs
set_output_delay {*}$clk_mc_ref -max $inner_budget $inner_outputs
set_output_delay {*}$clk_mc_ref -min 0 $inner_outputs

# RESET
# rst_mc_n asserts asynchronously and is released through the partition's
# reset synchronizers: its paths are bounded to one clk_mc period and have no
# hold requirement.
set_max_delay $clk_mc_period -ignore_clock_latency -from [get_ports rst_mc_n]
set_false_path -hold -from [get_ports rst_mc_n]
