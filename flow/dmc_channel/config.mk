export DESIGN_NAME = dmc_channel

# SYNTHESIS
export VERILOG_FILES        = $(sort $(wildcard rtl/common/*.v rtl/channel/*.v))
export VERILOG_INCLUDE_DIRS = rtl/common
export VERILOG_HEADERS      = $(wildcard rtl/common/*.vh)
export SYNTH_BLACKBOXES     =
export MACRO_LIB_FILES      =
export SDC_FILE             = constraints/dmc_channel.func.sdc
export SDC_SHIFT_FILE       = constraints/dmc_channel.shift.sdc
export DONT_USE_CELLS       = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN*
export SYNTH_GOAL           = speed
export SYNTH_EFFORT         = medium
export SYNTH_LEAST_PERIOD   = 1000
export SYNTH_KEEP_MIN_SIZE  = 500
export EQUIV_CLOCKS         = clk_mc

# FLOORPLAN
# A 3:2 core, long side east-west. The DFI pins are on the north edge, which
# faces the die edge in both rows of the top, and the top's interface on the
# south edge.
FLOORPLAN_VARIABLES = CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN PIN_LAYER OUTER_PINS \
                      INNER_PINS CENTRE_PIN M6_BANDS M6_BAND_SHARE
export CORE_UTILIZATION  = 58
export CORE_ASPECT_RATIO = 1.5
export CORE_MARGIN       = 0.54
export PIN_LAYER         = M5
export OUTER_PINS        = dfi_*
export INNER_PINS        = req_* wdat_* rdat_* fwd_* fetch_* cfg_* scan_* test_mode rst_mc_n
export CENTRE_PIN        = clk_mc
export M6_BANDS          = 3
export M6_BAND_SHARE     = 0.3333

# ABSTRACT
# The LEF blocks every layer below the signal pins whole, but for the number
# of layers just under the pins named here, which keep their shapes.
ABSTRACT_VARIABLES = ABSTRACT_OPEN_BELOW_PINS
export ABSTRACT_OPEN_BELOW_PINS = 1

# POWER GRID
PDN_VARIABLES = PDN_M5_PITCH PDN_M6_PITCH M6_BANDS M6_BAND_SHARE
export PDN_M5_PITCH = 5.4
export PDN_M6_PITCH = 5.4

# SCAN
# Eight chains of about 1,000 flip-flops; the DFI phase-valid flip-flops,
# which have an asynchronous clear, have no scan version and stay off them.
SCAN_VARIABLES = SCAN_FLOP_MAP SCAN_CHAINS SCAN_PORT_OFFSET SCAN_OWN_CLOCKS SCAN_LOCKUP_CELL \
                 SCAN_SYNC_STAGES SCAN_ROW_BIN
export SCAN_FLOP_MAP    = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx1 DFFHQNx3:SDFHx1
export SCAN_CHAINS      = 8
export SCAN_PORT_OFFSET = 0
export SCAN_OWN_CLOCKS  =
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
export SCAN_SYNC_STAGES = stage_1 stage_2
export SCAN_ROW_BIN     = 2.7

# PLACEMENT
PLACE_VARIABLES = PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_SEED
export PLACE_DENSITY     = 0.68
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PLACE_SEED        = 1

# CLOCK TREE
# The divider's gates, test mux and phase flip-flop stand at the core's
# centre, where both trees start.
CTS_VARIABLES = CLOCK_SITE_CELLS CLOCK_MUX_CELL FORWARDED_CLOCK_PORT MIN_CLOCK_LAYER CLOCK_WIRE_LAYER CLOCK_BUFFERS \
                CLOCK_ROOT_BUFFER CLOCK_LEAF_BUFFER CLOCK_MAX_SKEW CLOCK_MAX_SLEW SETUP_MARGIN HOLD_MARGIN
export CLOCK_SITE_CELLS  = u_clkdiv.u_mc_gate.u_icg u_clkdiv.u_dfi_gate.u_icg u_clkdiv.u_test_mux.u_select \
                           u_clkdiv.u_test_mux.u_select_inverter u_clkdiv.dfi_phase$$_DFF_P_
export CLOCK_MUX_CELL    = u_clkdiv.u_test_mux.u_select
export FORWARDED_CLOCK_PORT = dfi_clk
export MIN_CLOCK_LAYER   = M4
export CLOCK_WIRE_LAYER  = M5
export CLOCK_BUFFERS     = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CLOCK_ROOT_BUFFER = BUFx12f_ASAP7_75t_SL
export CLOCK_LEAF_BUFFER = BUFx12f_ASAP7_75t_SL
export CLOCK_MAX_SKEW    = 25
export CLOCK_MAX_SLEW    = 50
export SETUP_MARGIN      = 20
export HOLD_MARGIN       = 5

# ROUTING
# M2 to M6, with a fifth of each layer's capacity kept back for the detailed
# router. Detailed routing starts only within 25 ps of setup at SS.
ROUTE_VARIABLES = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ROUTING_ADJUSTMENT ROUTE_LEAST_SETUP ROUTE_LEAST_HOLD ROUTE_ITERATIONS ROUTE_CALLS ROUTE_SEED \
                  GROUTE_REPAIR ECO_REPAIR ROUTE_OPEN_VIOLATIONS
export ROUTING_ADJUSTMENT = 0.2
export ROUTE_LEAST_SETUP  = -25
export ROUTE_LEAST_HOLD   = 0
export ROUTE_ITERATIONS   = 64
export ROUTE_CALLS        = 3
export GROUTE_REPAIR      = all
export ECO_REPAIR         = 1
export ROUTE_OPEN_VIOLATIONS = 0
export ROUTE_SEED         = 1
