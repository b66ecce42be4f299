include tools/checks.mk

ifndef VT_TAGS
include flow/asap7.mk
endif

.PHONY: check-shares check-clocks check-flat-timing check-scan-shift check-reset-states check-dfi-launch own-checks \
  check-cases

# LEVELS
CHECK_PARTITION = dmc_channel
CHECK_TOP       = ersatz_dmc
CHECK_COPIES    = $(foreach channel,0 1 2 3 4 5 6 7,u_channel$(channel))
CHECK_CORNERS   = SS TT FF

LEVEL     ?= $(CHECK_PARTITION)
CHECK_DIR ?= $(BUILD)/checks
LEVEL_DIR  = $(CHECK_DIR)/$(LEVEL)
is_top     = $(filter $(CHECK_TOP),$(LEVEL))

# INPUTS
# The level's final layout, and the netlist and parasitics that the sign-off
# command writes from it. In a SPEF path the word CORNER stands for SS, TT or
# FF. A clock check with no SPEF times the placement estimate.
SIGNOFF_OUT       ?= $(BUILD)/signoff
DB                ?= $(BUILD)/$(LEVEL)/final/$(LEVEL).def
SPEF              ?=
NETLIST           ?= $(SIGNOFF_OUT)/$(LEVEL)/layout/final.v
PARTITION_DB      ?= $(BUILD)/$(CHECK_PARTITION)/final/$(CHECK_PARTITION).def
PARTITION_SPEF    ?=
PARTITION_NETLIST ?= $(SIGNOFF_OUT)/$(CHECK_PARTITION)/layout/final.v
CHECK_VIEWS       ?= $(BUILD)/$(CHECK_PARTITION)/abstract

# LIMITS
# The specification's: insertion and skew in ps, shares in percent
CLOCK_LIMITS                = clk_mc:595:100:block clk_dfi:714:80:partition
HOLD_CELL_LIMIT_dmc_channel = 8
HOLD_CELL_LIMIT_ersatz_dmc  = 10
SLVT_LIMIT                  = 32

# A built tree leaves no leaf net with more sinks than this. A clock gate's
# own leaf buffer drives up to about 60 sinks, and a net with no tree
# drives thousands.
CLOCK_LEAF_FANOUT = 128

# VIEWS BY CORNER
# The memories have a typical view only, which serves every corner.
CHECK_LIBS_SS  = $(LIB_FILES) $(SRAM_LIBS)
CHECK_LIBS_TT  = $(TYP_LIB_FILES) $(SRAM_LIBS)
CHECK_LIBS_FF  = $(FAST_LIB_FILES) $(SRAM_LIBS)
CHECK_MODEL_SS = $(CHECK_VIEWS)/$(CHECK_PARTITION)_ss.lib
CHECK_MODEL_TT = $(CHECK_VIEWS)/$(CHECK_PARTITION)_tt.lib
CHECK_MODEL_FF = $(CHECK_VIEWS)/$(CHECK_PARTITION)_ff.lib

# The kit models its RVT cells only. LVT and SLVT cells do the same logic, so
# their models are copies under the other names, without the primitives that
# the RVT files already define.
CELL_MODEL_DIR    = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS_RVT   = $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)) $(CELL_MODEL_DIR)/empty.v
CELL_MODELS       = $(CELL_MODELS_RVT) $(foreach flavour,L SL,$(foreach model,$(CELL_MODELS_RVT),$(CHECK_DIR)/cell_models/$(flavour).$(notdir $(model))))
MACRO_MODELS      = $(sort $(wildcard model/macros/*.v))

$(CHECK_DIR)/cell_models/L.%: $(CELL_MODEL_DIR)/%
	@mkdir -p $(dir $@)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CHECK_DIR)/cell_models/SL.%: $(CELL_MODEL_DIR)/%
	@mkdir -p $(dir $@)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# $(1): log, $(2): start of the result line. A run whose log has no result
# line could not run, and fails.
define simulation_verdict
	@grep -E '^(chain [0-9]+:|[a-z0-9_]+: unknown|note:)' $(1) || true
	@grep -E '^$(2).*: (pass|FAIL)$$' $(1) || { tail -n 20 $(1); echo "$(2): cannot run, no result in $(1): FAIL"; exit 1; }
	@grep -qE '^$(2).*: pass$$' $(1)
endef

# SHARES
# Hold buffers and delay cells as a share of cell area, and SLVT cells as a
# share of cells, read from the level's DEF. The top adds the whole block.
check-shares:
	@mkdir -p $(LEVEL_DIR)
	@status=0; \
	python3 checks/cell_shares.py hold $(LEVEL) $(DB:.odb=.def) --lef $(SC_LEF) --limit $(HOLD_CELL_LIMIT_$(LEVEL)) \
	  --report $(LEVEL_DIR)/$(LEVEL).hold_cells.rpt || status=1; \
	python3 checks/cell_shares.py slvt $(LEVEL) $(DB:.odb=.def) --lef $(SC_LEF) --limit $(SLVT_LIMIT) \
	  $(if $(is_top),--partition-def $(PARTITION_DB:.odb=.def) --partition $(CHECK_PARTITION)) || status=1; \
	exit $$status

# CLOCK TREE
# One session a corner. At the top the partition is measured first, and its
# internal arrivals are added to the top's arrival at each copy's pin.
CLOCK_NAMES = clk_mc clk_dfi
CLOCK_PORTS = clk_mc
CLOCK_SDC  ?= constraints/$(LEVEL).func.sdc

# $(1): level, $(2): database, $(3): SPEF, $(4): constraints, $(5): figures folder, $(6): 1 at the top
define clock_figures
	@mkdir -p $(5)
	@$(foreach corner,$(CHECK_CORNERS),rm -f $(5)/clocks_$(corner).txt; \
	  CHECK_LEVEL=$(1) CHECK_CORNER=$(corner) CHECK_DB=$(2) CHECK_SPEF="$(subst CORNER,$(corner),$(3))" \
	  CHECK_SDC=$(4) CHECK_PARTITION="$(if $(6),$(CHECK_PARTITION))" \
	  CORNER_LIB_FILES="$(CHECK_LIBS_$(corner)) $(if $(6),$(CHECK_MODEL_$(corner)))" \
	  CHECK_LEFS="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(if $(6),$(CHECK_VIEWS)/$(CHECK_PARTITION).lef)" \
	  CLOCK_NAMES="$(CLOCK_NAMES)" CLOCK_PORTS="$(CLOCK_PORTS)" SET_RC_TCL=$(SET_RC_TCL) \
	  CHECK_OUT=$(5)/clocks_$(corner).txt \
	  $(call CHECK_TIMING,checks/clock_tree.tcl,$(5)/clocks_$(corner).log) || true;)
endef

check-clocks:
	$(if $(is_top),$(call clock_figures,$(CHECK_PARTITION),$(PARTITION_DB),$(PARTITION_SPEF),constraints/$(CHECK_PARTITION).func.sdc,$(LEVEL_DIR)/partition,))
	$(call clock_figures,$(LEVEL),$(DB),$(SPEF),$(CLOCK_SDC),$(LEVEL_DIR),$(is_top))
	@python3 checks/clock_limits.py $(LEVEL) --figures $(foreach corner,$(CHECK_CORNERS),$(LEVEL_DIR)/clocks_$(corner).txt) \
	  $(if $(is_top),--partition-figures $(foreach corner,$(CHECK_CORNERS),$(LEVEL_DIR)/partition/clocks_$(corner).txt)) \
	  --limits $(CLOCK_LIMITS) --leaf-fanout $(CLOCK_LEAF_FANOUT)

# FLAT TIMING
# The top and every partition copy from their final netlists and
# parasitics, in each mode and corner, one session each.
FLAT_TOP               ?= $(CHECK_TOP)
FLAT_COPIES            ?= $(CHECK_COPIES)
FLAT_TOP_NETLIST       ?= $(SIGNOFF_OUT)/$(CHECK_TOP)/layout/final.v
FLAT_PARTITION_NETLIST ?= $(SIGNOFF_OUT)/$(CHECK_PARTITION)/layout/final.v
FLAT_TOP_SPEF          ?= $(SIGNOFF_OUT)/$(CHECK_TOP)/parasitics/CORNER.spef
FLAT_PARTITION_SPEF    ?= $(SIGNOFF_OUT)/$(CHECK_PARTITION)/parasitics/CORNER.spef
FLAT_MODES             ?= func shift
FLAT_SDC_func          ?= constraints/$(CHECK_TOP).func.sdc
FLAT_SDC_shift         ?= constraints/$(CHECK_TOP).shift.sdc
FLAT_DIR                = $(CHECK_DIR)/$(FLAT_TOP)/flat

# Where the partition's constraints declare its divided clock: on the
# divider's clock gate, from clk_mc, rising on edges 1 and 5 and falling on 2
FLAT_DIVIDER_PIN   = u_clkdiv.u_dfi_gate.u_icg/GCLK
FLAT_DIVIDER_EDGES = 1 2 5
FLAT_DIVIDED_PORT  = dfi_clk
FLAT_MASTER_PORT   = clk_mc

check-flat-timing:
	@mkdir -p $(FLAT_DIR)
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,$(CHECK_CORNERS),rm -f $(FLAT_DIR)/$(mode)_$(corner).txt; \
	  CHECK_MODE=$(mode) CHECK_CORNER=$(corner) CHECK_SDC=$(FLAT_SDC_$(mode)) CORNER_LIB_FILES="$(CHECK_LIBS_$(corner))" \
	  FLAT_TOP=$(FLAT_TOP) FLAT_COPIES="$(FLAT_COPIES)" \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	  FLAT_TOP_SPEF=$(subst CORNER,$(corner),$(FLAT_TOP_SPEF)) FLAT_PARTITION_SPEF=$(subst CORNER,$(corner),$(FLAT_PARTITION_SPEF)) \
	  FLAT_DIVIDER_PIN=$(FLAT_DIVIDER_PIN) FLAT_DIVIDER_EDGES="$(FLAT_DIVIDER_EDGES)" \
	  FLAT_DIVIDED_PORT=$(FLAT_DIVIDED_PORT) FLAT_MASTER_PORT=$(FLAT_MASTER_PORT) \
	  CHECK_OUT=$(FLAT_DIR)/$(mode)_$(corner).txt CHECK_REPORT=$(FLAT_DIR)/$(mode)_$(corner).rpt \
	  $(call CHECK_TIMING,checks/flat_timing.tcl,$(FLAT_DIR)/$(mode)_$(corner).log) || true;))
	@python3 checks/flat_limits.py $(FLAT_TOP) --leaf-fanout $(CLOCK_LEAF_FANOUT) \
	  $(foreach mode,$(FLAT_MODES),$(foreach corner,$(CHECK_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).txt))

# SCAN SHIFT
# Every chain of the level's final netlist, at the top through the
# partitions, shifted at 100 MHz against its traced length and polarity.
SCAN_TOP      ?= $(LEVEL)
SCAN_NETLISTS ?= $(NETLIST) $(if $(is_top),$(PARTITION_NETLIST))
SCAN_CLOCKS    = clk_mc pclk
SCAN_HIGH      = test_mode scan_en rst_mc_n preset_n
SCAN_DIR       = $(LEVEL_DIR)/scan

check-scan-shift: $(CELL_MODELS)
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/scan_setup.svh $(SCAN_DIR)/shift.log
	@python3 checks/scan_chains.py $(SCAN_TOP) $(SCAN_NETLISTS) --setup $(SCAN_DIR)/scan_setup.svh \
	  --clocks $(SCAN_CLOCKS) --high $(SCAN_HIGH)
	@printf '%s\n' +incdir+$(SCAN_DIR) checks/scan_shift_tb.sv $(SCAN_NETLISTS) \
	  $(foreach model,$(MACRO_MODELS) $(CELL_MODELS),'-v $(model)') > $(SCAN_DIR)/files.f
	@$(call CHECK_SIMULATE,$(SCAN_DIR)/files.f,scan_shift_tb,+seed=1,$(SCAN_DIR)/shift.log) || true
	$(call simulation_verdict,$(SCAN_DIR)/shift.log,scan shift)

# RESET STATES
# The top from every input idle and both resets asserted, on the RTL and on
# the synthesized netlists of both levels.
RESET_RUNS     ?= rtl netlist
RESET_RTL_DIR  ?= rtl
RESET_RTL       = $(sort $(wildcard $(RESET_RTL_DIR)/common/*.v $(RESET_RTL_DIR)/channel/*.v $(RESET_RTL_DIR)/top/*.v))
RESET_NETLISTS ?= $(BUILD)/$(CHECK_TOP)/synth/$(CHECK_TOP).v $(BUILD)/$(CHECK_PARTITION)/synth/$(CHECK_PARTITION).v
RESET_DIR       = $(CHECK_DIR)/$(CHECK_TOP)/reset

# The RTL's wrappers instantiate kit cells, such as the clock gate.
RESET_SOURCES_rtl     = +incdir+$(RESET_RTL_DIR)/common $(RESET_RTL) $(foreach model,$(MACRO_MODELS) $(CELL_MODELS_RVT),'-v $(model)')
RESET_SOURCES_netlist = $(RESET_NETLISTS) $(foreach model,$(MACRO_MODELS) $(CELL_MODELS),'-v $(model)')

check-reset-states: $(CELL_MODELS)
	@mkdir -p $(RESET_DIR)
	@status=0; \
	for run in $(RESET_RUNS); do \
	  $(MAKE) --no-print-directory reset-states-$$run || status=1; \
	done; \
	exit $$status

reset-states-%:
	@rm -f $(RESET_DIR)/$*.log
	@printf '%s\n' $(RESET_SOURCES_$*) checks/reset_states_tb.sv > $(RESET_DIR)/$*.f
	@$(call CHECK_SIMULATE,$(RESET_DIR)/$*.f,reset_states_tb,+source=$*,$(RESET_DIR)/$*.log) || true
	$(call simulation_verdict,$(RESET_DIR)/$*.log,reset states $*)

# DFI LAUNCH
# The top's multicycle pair on each clk_dfiN_out holds only while every DFI
# data port of the partition is launched or captured by clk_dfi flip-flops
# through buffers and inverters alone. The divider is located from the RTL.
DFI_RTL_DIR ?= rtl

check-dfi-launch: LEVEL = $(CHECK_PARTITION)
check-dfi-launch:
	@python3 checks/dfi_launch.py $(CHECK_PARTITION) $(NETLIST) --rtl $(DFI_RTL_DIR)

# ALL CHECKS
# The final databases of both levels, with the sign-off command's parasitics
own-checks:
	@status=0; \
	for level in $(CHECK_PARTITION) $(CHECK_TOP); do \
	  $(MAKE) --no-print-directory check-shares LEVEL=$$level || status=1; \
	  $(MAKE) --no-print-directory check-clocks LEVEL=$$level SPEF=$(SIGNOFF_OUT)/$$level/parasitics/CORNER.spef \
	    PARTITION_SPEF=$(SIGNOFF_OUT)/$(CHECK_PARTITION)/parasitics/CORNER.spef || status=1; \
	  $(MAKE) --no-print-directory check-scan-shift LEVEL=$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory check-flat-timing || status=1; \
	$(MAKE) --no-print-directory check-reset-states || status=1; \
	$(MAKE) --no-print-directory check-dfi-launch || status=1; \
	exit $$status

# BAD INPUTS
# Each check is run on an input that it must fail. The clock check's case
# without a tree is the partition's placed database.
CASES = tests/cases
CASE_DIR = $(CHECK_DIR)/cases

define expect_failure
	@echo "== $(1)"; \
	if $(MAKE) --no-print-directory $(2) CHECK_DIR=$(CASE_DIR); then \
	  echo "$(1): the check passed a bad input: FAIL"; exit 1; \
	else \
	  echo "$(1): failed as it must"; \
	fi
endef

check-cases: $(CASE_DIR)/rtl/top/axi_slave_port.v $(CASE_DIR)/dfi_address_on_clk_mc.v
	$(call expect_failure,shares over the limits,check-shares LEVEL=$(CHECK_PARTITION) DB=$(CASES)/shares_over_limits.def)
	$(call expect_failure,clock skew,check-clocks LEVEL=clock_case DB=$(CASES)/clock_skewed.def \
	  CLOCK_SDC=$(CASES)/clock_skewed.sdc CLOCK_LIMITS=clk_mc:595:100:block)
	$(call expect_failure,clock tree not built,check-clocks LEVEL=$(CHECK_PARTITION) DB=$(BUILD)/$(CHECK_PARTITION)/detail.def)
	$(call expect_failure,flat hold across the boundary,check-flat-timing FLAT_TOP=flat_case FLAT_COPIES="u_part0 u_part1" \
	  FLAT_TOP_NETLIST=$(CASES)/flat_hold/top.v FLAT_PARTITION_NETLIST=$(CASES)/flat_hold/part.v \
	  FLAT_TOP_SPEF=$(CASES)/flat_hold/top.spef FLAT_PARTITION_SPEF=$(CASES)/flat_hold/part.spef \
	  FLAT_MODES=func FLAT_SDC_func=$(CASES)/flat_hold/case.sdc)
	$(call expect_failure,scan enable tied low,check-scan-shift LEVEL=scan_case NETLIST=$(CASES)/scan_shift_se_tied_low.v)
	$(call expect_failure,unreset B count,check-reset-states RESET_RUNS=rtl RESET_RTL_DIR=$(CASE_DIR)/rtl)
	$(call expect_failure,DFI output launched on clk_mc,check-dfi-launch NETLIST=$(CASE_DIR)/dfi_address_on_clk_mc.v)

# A copy of the RTL with the case's patch applied
$(CASE_DIR)/rtl/top/axi_slave_port.v: $(CASES)/reset_states_unreset_b_count.patch $(wildcard rtl/*/*.v)
	rm -rf $(CASE_DIR)/rtl && mkdir -p $(CASE_DIR) && cp -r rtl $(CASE_DIR)/rtl
	patch -d $(CASE_DIR) -p1 < $<

# The synthesized partition with the flip-flop behind dfi_address_p1[0]
# moved onto clk_mc
$(CASE_DIR)/dfi_address_on_clk_mc.v: $(BUILD)/$(CHECK_PARTITION)/synth/$(CHECK_PARTITION).v
	@mkdir -p $(dir $@)
	sed '/u_dfi[.]dfi_address_p1\[0\][$$]/,/);/s/[.]CLK([^)]*)/.CLK(clk_mc)/' $< > $@
	! cmp -s $< $@
