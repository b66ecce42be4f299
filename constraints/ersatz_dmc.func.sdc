set_units -time ps -capacitance fF

# CLK_MC
set clk_mc_period 1111
create_clock -name clk_mc -period $clk_mc_period [get_ports clk_mc]
set_clock_uncertainty -setup 33 [get_clocks clk_mc]
set_clock_uncertainty -hold 10 [get_clocks clk_mc]

# PCLK
set pclk_period 10000
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# CLK_DFI0 TO CLK_DFI7
# Each partition divides clk_mc by two and drives the result on its dfi_clk
# pin, which its timing model shows as a clock arc from clk_mc. The divided
# clock is declared on that pin: it rises on edges 1 and 5 of clk_mc and
# falls on edge 2. Its forwarded copy is declared on the top's port.
for {set channel 0} {$channel < 8} {incr channel} {
  set divided [get_pins u_channel$channel/dfi_clk]
  create_generated_clock -name clk_dfi$channel -source [get_ports clk_mc] -edges {1 2 5} $divided
  create_generated_clock -name clk_dfi${channel}_out -source $divided -divide_by 1 [get_ports dfi${channel}_clk]
  set_clock_uncertainty -setup 67 [get_clocks "clk_dfi$channel clk_dfi${channel}_out"]
  set_clock_uncertainty -hold 10 [get_clocks "clk_dfi$channel clk_dfi${channel}_out"]
}

# MODE
# Functional mode: the partitions' clock muxes pass the divided clocks and
# the scan flip-flops take their functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# AXI
set clk_mc_ref [at_mean_arrival clk_mc]
set axi_inputs [get_ports -filter "direction == input" {axi0_* axi1_*}]
set axi_outputs [get_ports -filter "direction == output" {axi0_* axi1_*}]
set_input_delay {*}$clk_mc_ref -max 500 $axi_inputs
set_input_delay {*}$clk_mc_ref -min 30 $axi_inputs
set_output_delay {*}$clk_mc_ref -max 500 $axi_outputs
set_output_delay {*}$clk_mc_ref -min 0 $axi_outputs

# APB
set pclk_ref [at_mean_arrival pclk]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$pclk_ref -max 5000 $apb_inputs
set_input_delay {*}$pclk_ref -min 0 $apb_inputs
set_output_delay {*}$pclk_ref -max 5000 $apb_outputs
set_output_delay {*}$pclk_ref -min 0 $apb_outputs

# DFI
# As at the partition: outputs valid 890 ps before the next edge at dfiN_clk
# and held 60 ps after it, read data 150 to 1000 ps after the edge.
# The read data's latest arrival is written as 0.9 of the clk_mc period, so
# it is 1000 ps at 1111 ps. Synthesis searches over the period and would
# otherwise hold the 1000 ps fixed and relax the whole clock to meet it.
set read_data_delay [expr {round(0.9 * $clk_mc_period)}]
for {set channel 0} {$channel < 8} {incr channel} {
  set outputs [get_ports "dfi${channel}_cs_p* dfi${channel}_address_p* dfi${channel}_wrdata* dfi${channel}_rddata_en"]
  set inputs [get_ports "dfi${channel}_rddata\[*\] dfi${channel}_rddata_valid"]
  set_output_delay -clock clk_dfi${channel}_out -max 890 $outputs
  set_output_delay -clock clk_dfi${channel}_out -min -60 $outputs
  set_input_delay -clock clk_dfi${channel}_out -max $read_data_delay $inputs
  set_input_delay -clock clk_dfi${channel}_out -min 150 $inputs

  # dfiN_clk carries the divided clock as data and always meets the same
  # budget against it; without a delay the port would be an unconstrained
  # endpoint.
  set_output_delay -clock clk_dfi$channel -max 890 [get_ports dfi${channel}_clk]
  set_output_delay -clock clk_dfi$channel -min -60 [get_ports dfi${channel}_clk]

  # The partition's model starts its DFI arcs at clk_mc, but the registers
  # behind them launch and capture only on clk_dfi edges, every second clk_mc
  # edge. The launch of outputs and the capture of inputs move to that edge.
  set_multicycle_path 2 -setup -start -from [get_clocks clk_mc] -to [get_clocks clk_dfi${channel}_out]
  set_multicycle_path 1 -hold -start -from [get_clocks clk_mc] -to [get_clocks clk_dfi${channel}_out]
  set_multicycle_path 2 -setup -end -from [get_clocks clk_dfi${channel}_out] -to [get_clocks clk_mc]
  set_multicycle_path 1 -hold -end -from [get_clocks clk_dfi${channel}_out] -to [get_clocks clk_mc]
}

# SCAN
# The chains run only in shift mode, where the shift constraints time them.
# Here the pins carry no data and get the whole period less 30 ps, so that
# they stay constrained: the partitions' chains pass the top as
# feedthroughs of up to 500 um from the west edge, which would not fit in
# half a period.
# Pins 0 to 71 serve the partitions' chains and the top's clk_mc chains, and
# pin 72 the top's pclk chain.
set pclk_scan_in [get_ports {scan_in[72]}]
set pclk_scan_out [get_ports {scan_out[72]}]
set clk_mc_scan_in [get_ports -filter "full_name != scan_in\[72\]" scan_in*]
set clk_mc_scan_out [get_ports -filter "full_name != scan_out\[72\]" scan_out*]
set_input_delay {*}$clk_mc_ref -max 30 $clk_mc_scan_in
set_input_delay {*}$clk_mc_ref -min 30 $clk_mc_scan_in
set_output_delay {*}$clk_mc_ref -max 30 $clk_mc_scan_out
set_output_delay {*}$clk_mc_ref -min 0 $clk_mc_scan_out
set_input_delay {*}$pclk_ref -max 30 $pclk_scan_in
set_input_delay {*}$pclk_ref -min 30 $pclk_scan_in
set_output_delay {*}$pclk_ref -max 30 $pclk_scan_out
set_output_delay {*}$pclk_ref -min 0 $pclk_scan_out

# RESETS
# Both resets assert asynchronously and are released through reset
# synchronizers: their paths are bounded to one period of their clock and
# have no hold requirement.
set_max_delay $clk_mc_period -ignore_clock_latency -from [get_ports rst_mc_n]
set_false_path -hold -from [get_ports rst_mc_n]

# The partitions take rst_mc_n straight to their own reset synchronizers. An
# arrival at the port on clk_mc lets their models' checks at the pin see the
# path, which the bound above still governs.
set_input_delay -clock clk_mc 0 [get_ports rst_mc_n]

# preset_n likewise, on pclk
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports preset_n]
set_false_path -hold -from [get_ports preset_n]

# PCLK AND CLK_MC
# The register copy crosses between pclk and clk_mc by a handshake through
# synchronizers, with the data held while the handshake crosses. Each
# direction is bounded to one clk_mc period and has no hold requirement.
set_max_delay $clk_mc_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_mc]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_mc]
set_max_delay $clk_mc_period -ignore_clock_latency -from [get_clocks clk_mc] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_mc] -to [get_clocks pclk]
