include = "signoff/ersatz_dmc.limits.toml"
design = "designs/ersatz_dmc.json"

[files]
synth = "build/ersatz_dmc/synth/ersatz_dmc.v"
def = "build/ersatz_dmc/final.def"
gds = "build/ersatz_dmc/final.gds"

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]

[[macro]]
name = "dmc_channel"
lef = "build/dmc_channel/views/dmc_channel.lef"
gds = "build/dmc_channel/final.gds"
lib = { slow = "build/dmc_channel/views/dmc_channel_ss.lib", typical = "build/dmc_channel/views/dmc_channel_tt.lib", fast = "build/dmc_channel/views/dmc_channel_ff.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ersatz_dmc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ersatz_dmc.shift.sdc"]

# CLOCK AND RESET PORTS
[[timing.port]]
name = ["clk_mc", "pclk", "rst_mc_n", "preset_n"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# TEST PORTS
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.030, 0.030]
output_ns = [0.0, 0.030]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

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

# RESETS AND APB
[[crossing]]
scheme = "reset"
from = ["rst_mc_n", "preset_n"]
modes = ["func"]
reason = "both resets assert asynchronously and release through sync_reset"

# APB REGISTER COPY
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_toggle", "u_regs.request_seen", "u_regs.cfg_valid"]
reason = "toggle handshake of the timing-register copy between pclk and clk_mc, each bit through sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot"]
reason = "the snapshot is held from the request toggle until the acknowledge returns, and clk_mc takes it when the synchronized toggle changes"
