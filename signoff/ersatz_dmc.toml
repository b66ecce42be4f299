include = "signoff/ersatz_dmc.limits.toml"
design = "designs/ersatz_dmc.json"

# The command's time-outs (60 minutes a tool session, 30 minutes a strip of
# the routing rule pass) are shorter than the top needs: its constraint
# audit goes through 6,429 ports at about 50 a minute (run 016), and the rule
# pass ran out of its 30 minutes on the top's second strip (runs 015, 016).
# Four times every time-out.
patience = 4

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
# Each partition takes rst_mc_n at its pin and releases it through its own
# sync_reset, which the partition's sign-off run judges.
[[crossing]]
scheme = "other"
from = ["rst_mc_n"]
to = ["u_channel*"]
modes = ["func"]
reason = "each partition synchronizes rst_mc_n itself (sync_reset in dmc_channel), judged by the partition's own run"

[[crossing]]
scheme = "reset"
from = ["rst_mc_n", "preset_n"]
to = ["u_regs.u_preset_sync.stage_1", "u_regs.u_preset_sync.stage_2",
      "u_reset.u_sync.stage_1", "u_reset.u_sync.stage_2",
      "u_reset.u_port_sync.stage_1", "u_reset.u_port_sync.stage_2",
      "u_reset.u_request_sync.stage_1", "u_reset.u_request_sync.stage_2",
      "u_reset.u_buffer_sync.stage_1", "u_reset.u_buffer_sync.stage_2"]
modes = ["func"]
reason = "both resets assert asynchronously and release through sync_reset, whose outputs are registered again wherever they gate a load of registers without reset"

# APB REGISTER COPY
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_toggle", "u_regs.request_seen", "u_regs.cfg_valid"]
reason = "toggle handshake of the timing-register copy between pclk and clk_mc, each bit through sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot"]
reason = "the snapshot is held from the request toggle until the acknowledge returns, and clk_mc takes it when the synchronized toggle changes"

# CONSTANT OUTPUTS AND UNREAD INPUTS
[[allow]]
what = "constant_output"
names = ["axi0_bresp", "axi0_rresp", "axi1_bresp", "axi1_rresp"]
reason = "BRESP and RRESP are always OKAY (Interfaces, AXI slave ports)"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every register holds one field in bits 11 to 0, and the other bits of a write are ignored (Interfaces, APB registers)"

[[allow]]
what = "unread_input"
names = ["axi0_araddr[36]", "axi0_araddr[37]", "axi0_araddr[38]", "axi0_araddr[39]",
         "axi0_awaddr[36]", "axi0_awaddr[37]", "axi0_awaddr[38]", "axi0_awaddr[39]",
         "axi1_araddr[36]", "axi1_araddr[37]", "axi1_araddr[38]", "axi1_araddr[39]",
         "axi1_awaddr[36]", "axi1_awaddr[37]", "axi1_awaddr[38]", "axi1_awaddr[39]"]
reason = "only address bits 35 to 6 select a line, and bits 39 to 36 are ignored (Interfaces, Address map)"
