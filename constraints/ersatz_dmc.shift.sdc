set_units -time ps -capacitance fF

# CLOCKS
# Scan shift runs every clock at 10 ns.
set shift_period 10000
create_clock -name clk_mc -period $shift_period [get_ports clk_mc]
create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks {clk_mc pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk_mc pclk}]

# CLK_DFI0_OUT TO CLK_DFI7_OUT
# The partitions' clock muxes pass clk_mc to dfi_clk, so each forwarded
# clock is clk_mc's copy at its port.
for {set channel 0} {$channel < 8} {incr channel} {
  create_generated_clock -name clk_dfi${channel}_out -source [get_ports clk_mc] -divide_by 1 [get_ports dfi${channel}_clk]
  set_clock_uncertainty -setup 300 [get_clocks clk_dfi${channel}_out]
  set_clock_uncertainty -hold 10 [get_clocks clk_dfi${channel}_out]
}

# MODE
# Shift mode: the clock muxes pass clk_mc, every clock gate is open and the
# scan flip-flops take their scan inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
# The memories have a typical view only, so they take twice the derate.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set memories [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl

# AXI, SCAN AND THE PARTITIONS' SCAN PINS
# Half of the shift period on each side of the pins.
set clk_mc_ref [at_mean_arrival clk_mc]
set half [expr {0.5 * $shift_period}]
set mc_inputs [get_ports -filter "direction == input" {axi0_* axi1_* scan_in*}]
set mc_outputs [get_ports -filter "direction == output" {axi0_* axi1_* scan_out*}]
set_input_delay {*}$clk_mc_ref -max $half $mc_inputs
set_input_delay {*}$clk_mc_ref -min 30 $mc_inputs
set_output_delay {*}$clk_mc_ref -max $half $mc_outputs
set_output_delay {*}$clk_mc_ref -min 0 $mc_outputs

# APB
set pclk_ref [at_mean_arrival pclk]
set_input_delay {*}$pclk_ref -max $half [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$pclk_ref -min 0 [get_ports -filter "direction == input" apb_*]
set_output_delay {*}$pclk_ref -max $half [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$pclk_ref -min 0 [get_ports -filter "direction == output" apb_*]

# DFI
# The DFI pins keep their functional budgets against the forwarded clocks.
for {set channel 0} {$channel < 8} {incr channel} {
  set outputs [get_ports "dfi${channel}_cs_p* dfi${channel}_address_p* dfi${channel}_wrdata* dfi${channel}_rddata_en"]
  set inputs [get_ports "dfi${channel}_rddata\[*\] dfi${channel}_rddata_valid"]
  set_output_delay -clock clk_dfi${channel}_out -max 890 $outputs
  set_output_delay -clock clk_dfi${channel}_out -min -60 $outputs
  set_input_delay -clock clk_dfi${channel}_out -max 1000 $inputs
  set_input_delay -clock clk_dfi${channel}_out -min 150 $inputs

  # dfiN_clk carries clk_mc as data and always meets the same budget against
  # it; without a delay the port would be an unconstrained endpoint.
  set_output_delay -clock clk_mc -max 890 [get_ports dfi${channel}_clk]
  set_output_delay -clock clk_mc -min -60 [get_ports dfi${channel}_clk]
}

# RESETS
# Both resets assert asynchronously and are released through reset
# synchronizers: their paths are bounded to one shift period and have no
# hold requirement.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_mc_n preset_n}]
set_false_path -hold -from [get_ports {rst_mc_n preset_n}]

# The partitions take rst_mc_n straight to their own reset synchronizers. An
# arrival at the port on clk_mc lets their models' checks at the pin see the
# path, which the bound above still governs.
set_input_delay -clock clk_mc 0 [get_ports rst_mc_n]

# PCLK AND CLK_MC
# The pclk chain is a chain of its own, so no shift path crosses. The
# functional handshake between the two clocks keeps its bound of one period
# and has no hold requirement.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_mc]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_mc]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_mc] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_mc] -to [get_clocks pclk]
