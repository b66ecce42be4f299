include = "signoff/dmc_channel.limits.toml"
design = "designs/dmc_channel.json"

[files]
synth = "build/dmc_channel/synth/dmc_channel.v"
def = "build/dmc_channel/final.def"
gds = "build/dmc_channel/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dmc_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmc_channel.shift.sdc"]

# INNER EDGE
# Each side of a registered spine hop gets half the period; the top's floorplan holds the
# spine wire inside that share.
[[timing.port]]
name = ["req_*", "wdat_*", "rdat_*", "fwd_*", "fetch_*", "cfg_*"]
modes = ["func"]
input_ns = [0.030, 0.5555]
output_ns = [0.0, 0.5555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.030, 0.5555]
output_ns = [0.0, 0.5555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# CLOCK AND RESET
# Driven from the top's tree and reset logic; rst_mc_n is bounded by its
# set_max_delay alone.
[[timing.port]]
name = ["clk_mc", "rst_mc_n"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# SCAN SHIFT PORTS
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.150, 1.000]
output_ns = [0.0, 0.890]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are swapped in after the floorplan and stitched by location after global placement"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_mc_n"]
to = ["u_clkdiv.u_mc_sync.stage_1", "u_clkdiv.u_mc_sync.stage_2"]
modes = ["func"]
reason = "the clk_mc reset asserts asynchronously and releases through sync_reset, whose output is registered again before it gates any register"

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from a clk_mc branch to a clk_dfi branch"
