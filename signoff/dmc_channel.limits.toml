kind = "block"
kit = "asap7"
cells = 54000                      # twice the planned 27,000

[limits]
ir_drop_pct = 1.0                  # the partition's share of 3% per rail

[routing]
top_layer = "M6"

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = "clk_dfi*"                  # divided clock and its forwarded copy
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.010, 0.067]

[[timing.clock]]
name = "clk_mc"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.033]

# SCAN SHIFT
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# DFI, against the forwarded clock at dfi_clk
[[timing.port]]
name = "dfi_*"
modes = ["func"]
input_ns = [0.150, 1.000]
output_ns = [-0.060, 0.890]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
