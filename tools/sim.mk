POPPY     ?= poppy
VERILATOR ?= verilator

# Models of the kit cells that the RTL instantiates (the clock gate and the
# clock select). Their specify blocks are switched off.
SIM_CELL_DIR    = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELL_MODELS = $(SIM_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $(SIM_CELL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v \
	-v $(SIM_CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

# POPPY
# $(1): file list, $(2): top, $(3): plusargs, $(4): empty for a four-state run, or a
# seed for a two-state run in which the design, $(5), starts from random values
SIM_RUN = $(POPPY) sim -nospecify --threads 1 -f $(1) -v $(SIM_CELL_MODELS) --top $(2) \
	$(if $(4),--two-state=random:$(4) --two-state-module $(5)) $(3)

# VERILATOR
# Built with the options and optimisation of the sign-off command, so that its
# verdicts and run times show here first.
# $(1): file list, $(2): top, $(3): build folder
SIM_BUILD = $(VERILATOR) --binary --timing --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	-DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	--output-groups 4 --output-split-cfuncs 1000 -j 4 -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
	--top-module $(2) --Mdir $(3) -o bench -f $(1) -v $(SIM_CELL_MODELS)

# $(1): build folder, $(2): plusargs
SIM_PROGRAM = $(1)/bench +verilator+seed+1 $(2)

# The line that a run ends with when the simulator reports its CPU time
SIM_SECONDS_PATTERN = ^- Verilator: cpu
