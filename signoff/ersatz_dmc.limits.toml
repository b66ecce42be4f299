kind = "block"
kit = "asap7"
cells = 36000                      # twice the planned 18,000 of its own

[limits]
ir_drop_pct = 2.0                  # the top's share of 3% per rail

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram7_64x256 = 3.0
fakeregfile_128x64 = 1.5

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = "clk_dfi*"                  # the partitions' divided clocks and forwarded copies
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.010, 0.067]

[[timing.clock]]
name = "clk_mc"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# SCAN SHIFT
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# AXI
[[timing.port]]
name = ["axi0_*", "axi1_*"]
modes = ["func"]
input_ns = [0.030, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# DFI, against each partition's forwarded clock at dfiN_clk
[[timing.port]]
name = "dfi*"
modes = ["func"]
input_ns = [0.150, 1.000]
output_ns = [-0.060, 0.890]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT
[[goal]]
figure = "bench_throughput_gbps"   # FIGURE throughput_gbps from the workload run
min = 115.0
