export DESIGN_NAME    = ersatz_dmc
export PARTITION_NAME = dmc_channel
PARTITION_VIEWS       = $(BUILD)/$(PARTITION_NAME)/views

# THREADS
# The layout tool repeats a run exactly only at the same thread count. The
# top's layout of run 019 was made with six.
TOOL_THREADS = 6

# SYNTHESIS
# The partitions are hardened apart and stay black boxes here.
export VERILOG_FILES        = $(sort $(wildcard rtl/common/*.v rtl/top/*.v rtl/channel/*.v))
export VERILOG_INCLUDE_DIRS = rtl/common
export VERILOG_HEADERS      = $(wildcard rtl/common/*.vh)
export SYNTH_BLACKBOXES     = $(PARTITION_NAME)
export MACRO_LIB_FILES      = $(SRAM_LIBS)
export SDC_FILE             = constraints/ersatz_dmc.func.sdc
export SDC_SHIFT_FILE       = constraints/ersatz_dmc.shift.sdc
export DONT_USE_CELLS       = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN*
export SYNTH_GOAL           = speed
export SYNTH_EFFORT         = medium
export SYNTH_LEAST_PERIOD   = 1000
export SYNTH_KEEP_MIN_SIZE  = 500

# LAYOUT VIEWS
# The memories and the routed partition's LEF and slow-corner model. The
# clock tree needs the routed model, whose clock pin carries the partition's
# own insertion delay.
export EXTRA_LEF       = $(SRAM_LEF) $(PARTITION_VIEWS)/$(PARTITION_NAME).lef
export EXTRA_LIB_FILES = $(SRAM_LIBS) $(PARTITION_VIEWS)/$(PARTITION_NAME)_ss.lib
export EQUIV_CLOCKS         = clk_mc pclk

# GDS
# The routed partition's GDS goes into the top's. The kit ships the
# memories without a drawn layout, so they keep their LEF view.
export BLOCK_GDS       = $(BUILD)/$(PARTITION_NAME)/final.gds
export GDS_ALLOW_EMPTY = fakeram7_* fakeregfile_*

# FLOORPLAN
# A west strip for the AXI and APB ports and their logic, then two rows of
# four partitions around a band of memories. The die follows from the
# partition's size and the top's cell area. The gaps above, between and
# below the memory rows carry the spine's horizontal wires, and the units
# named in WEST_UNITS are held to the west strip.
FLOORPLAN_VARIABLES = TOP_EDGE_GAP TOP_WEST_STRIP TOP_UTILIZATION TOP_CHANNEL MACRO_GAP \
                      MACRO_BANK_CHANNEL MACRO_ROW_HALO CORE_MARGIN WEST_PINS CENTRE_PIN
export TOP_EDGE_GAP       = 6
export TOP_WEST_STRIP     = 70
export TOP_UTILIZATION    = 55
export TOP_CHANNEL        = 12
export MACRO_GAP          = 21.6
export MACRO_BANK_CHANNEL = 40
export MACRO_ROW_HALO     = 2
export CORE_MARGIN        = 0.54
export WEST_PINS          = axi0_* axi1_* apb_* scan_* test_mode clk_mc rst_mc_n pclk preset_n
export CENTRE_PIN         = clk_mc

# POWER GRID
# M7 to M9 over the whole die, joined to the partitions' M6 straps, and M5
# and M6 straps for the top's own rows and the memories.
PDN_VARIABLES = PDN_M5_PITCH PDN_M6_PITCH PDN_M7_PITCH PDN_M8_PITCH PDN_M9_PITCH MACRO_ROW_HALO
export PDN_M5_PITCH = 5.4
export PDN_M6_PITCH = 10.8
export PDN_M7_PITCH = 10.8
export PDN_M8_PITCH = 21.6
export PDN_M9_PITCH = 21.6

# SCAN
# Eight clk_mc chains and one pclk chain on scan_in and scan_out 64 to 72;
# the partitions' chains pass straight through the top.
SCAN_VARIABLES = SCAN_FLOP_MAP SCAN_CHAINS SCAN_PORT_OFFSET SCAN_OWN_CLOCKS SCAN_LOCKUP_CELL \
                 SCAN_SYNC_STAGES SCAN_ROW_BIN
export SCAN_FLOP_MAP    = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx1 DFFHQNx3:SDFHx1
export SCAN_CHAINS      = 8
export SCAN_PORT_OFFSET = 64
export SCAN_OWN_CLOCKS  = pclk
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
export SCAN_SYNC_STAGES = stage_1 stage_2
export SCAN_ROW_BIN     = 2.7

# PLACEMENT
# Setup is repaired before legalization (margin in ps), since synthesis
# sizes the top without the partitions' timing models.
PLACE_VARIABLES = PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_SEED WEST_UNITS TOP_WEST_STRIP TOP_EDGE_GAP \
                  SETUP_REPAIR_PASSES SETUP_REPAIR_MARGIN NOISE_CURES
export PLACE_DENSITY       = 0.60
# The read side of each port, from its line entries to the R output,
# stands with its output register. Left to the placer, the entries, beat
# registers and spare register lay in the memory band's channel beside the
# reorder buffer (x 190 to 300 um), so each beat ran out to the channel and
# back (a 352-um path for pins 158 um apart), and the crowded channel sent
# the router round detours of five times the pins' span: 313 slew
# violations after detailed routing (run 020).
export WEST_UNITS          = u_axi?.out_* u_axi?.skid_* u_axi?.head_* u_axi?.aw_* u_axi?.ar_* u_axi?.b_* u_axi?.bvalid* u_axi?.*ready_q* \
                             u_axi?.g_entry* u_axi?.beat_* u_axi?.spare_* u_axi?.rg_* u_axi?.burst_* u_axi?.entry_valid*
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export PLACE_SEED          = 1
export SETUP_REPAIR_PASSES = 10
export SETUP_REPAIR_MARGIN = 20
export NOISE_CURES         = 0

# CLOCK TREE
# One clk_mc tree from the west port over the top's registers, clock gates
# and the eight partitions' clock pins, which the tree builder clocks early
# by their views' internal insertion. The memories join the tree after the
# build, each on a buffer beside the nearest buffer above the register
# leaves.
CTS_VARIABLES = PARTITION_VIEWS FORWARDED_CLOCK_PORT MEMORY_CELLS MIN_CLOCK_LAYER CLOCK_WIRE_LAYER \
                CLOCK_BUFFERS CLOCK_ROOT_BUFFER CLOCK_MAX_SKEW CLOCK_MAX_SLEW SETUP_MARGIN HOLD_MARGIN \
                MEMORY_CLOCK_BUFFER NOISE_CURES
export PARTITION_VIEWS
export FORWARDED_CLOCK_PORT = dfi*_clk
export MEMORY_CELLS         = fakeram7_64x256 fakeregfile_128x64
export MIN_CLOCK_LAYER      = M4
export CLOCK_WIRE_LAYER     = M5
export CLOCK_BUFFERS        = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CLOCK_ROOT_BUFFER    = BUFx12f_ASAP7_75t_SL
export CLOCK_MAX_SKEW       = 40
export CLOCK_MAX_SLEW       = 60
export SETUP_MARGIN         = 10
export HOLD_MARGIN          = 5
export MEMORY_CLOCK_BUFFER  = BUFx8_ASAP7_75t_SL

# ROUTING
# Signals on M2 to M7, over the partitions on M7, on the third of the M6
# tracks that each partition leaves free for the spine, and on the M4 and M5
# tracks that the partition leaves free; its abstract blocks M1 to M3 whole. The tool's repair
# against crosstalk over hardened blocks is off (NOISE_CURES = 0): on global
# routes it added 100,515 buffers, which the incremental route could not
# carry (runs 012 and 013). Without it the whole repair on global routes
# took setup at SS from -444.8 ps to -56.8 ps, 5.1% of the period. With
# the memories on clk_mc's own tree one path of an AXI port's beat lanes
# into its output register read -99.3 ps (TNS -131.5 ps) there, where the
# run before it read -17.7 ps and the repair round on the routed design
# ended at +9.1 ps (run 014). Detailed routing starts from -120 ps and from
# -10 ps of hold at any corner, and that round takes the rest. The route,
# repair and final checks stop on any violation that the router leaves.
ROUTE_VARIABLES = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ROUTING_ADJUSTMENT ROUTE_LEAST_SETUP ROUTE_LEAST_HOLD \
                  ROUTE_ITERATIONS ROUTE_CALLS ROUTE_SEED GROUTE_REPAIR ECO_REPAIR ROUTE_OPEN_VIOLATIONS \
                  NOISE_CURES PIN_EDGE_ADJUSTMENT PIN_EDGE_REACH PIN_EDGE_LAYERS
export ROUTING_ADJUSTMENT = 0.2
# With the partitions' views of the scheduler's hit-pending change, global
# routing asked up to 133% of the tracks beside the pin edge of reorder-
# buffer bank 1's east half, where read data from the banks to the east
# passes the pins on its way to the read mux. The detailed router stalled
# at 45 to 48 shorts and spacing violations on M4 to M6 within 0.3 um of
# that edge and three other pin edges, and taking out the wires of up to
# 1,081 nets around them and routing again left 49 (run 022). Global
# routing therefore keeps through routes off half the tracks in front of
# every memory's and register file's pins.
export PIN_EDGE_ADJUSTMENT = 0.5
export PIN_EDGE_REACH     = 5
export PIN_EDGE_LAYERS    = M4 M5 M6
# The gate on setup stood at -100 ps until run 019, whose global route read
# -110.2 ps on two endpoints and -34 ps or better on the rest; detailed
# routing gained 53 to 86 ps over the global route's figure in runs 017 and
# 019 (trials A and C).
export ROUTE_LEAST_SETUP  = -120
export ROUTE_LEAST_HOLD   = -10
export ROUTE_ITERATIONS   = 64
export ROUTE_CALLS        = 3
export GROUTE_REPAIR      = all
export ECO_REPAIR         = 1
# The first repair round's new buffers bring wires that the router leads
# round a memory: 3 pins over the SS slew limit after it in run 014, and 5
# with its detours split in run 015. A second round on their routed wires
# left none (run 015).
ECO_ROUNDS                = 2
# With every port buffer held through the repairs, the routed top came to
# +1.6 ps setup at SS and the rounds left +1.5 ps (run 017). The rounds
# repair setup up to this margin, in ps, so that the sign-off extraction's
# differences do not take the slack below zero.
export ECO_SETUP_MARGIN   = 20
# The sign-off extraction read one pin at 323.8 ps against the 320-ps slew
# limit at SS, and the flow's final report another at 322.3 ps, which the
# second round had left (run 019). The rounds keep 3% below each limit.
export ECO_SLEW_MARGIN    = 3
# Ports that the functional constraints hold by case analysis, with their
# values there; the repair rounds and the final report judge the limits of
# the nets behind them with the ports free.
export HELD_PORTS         = test_mode=0
export ROUTE_OPEN_VIOLATIONS = 0
export ROUTE_SEED         = 1
