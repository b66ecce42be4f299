# Command lines of the synthesis, layout, simulation and equivalence tools.
# Nothing outside tools/ names these tools or their options.

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# Threads are pinned, so that a stage run again on the same inputs gives the
# same database.
TOOL_THREADS ?= 8

# SYNTHESIS
# $(1): run record
SYNTHESIZE = $(GATESYN) --run-record $(1) tools/synth.tcl

# LAYOUT
# Under --no-guess a stage stops at a constraint that names nothing, and ends
# by the checks that the hooks name for it.
export LAYOUT_HOOKS = tools/layout_hooks.tcl
# $(1): stage script, $(2): log file
LAYOUT = $(LAYPNR) --no-guess -threads $(TOOL_THREADS) -no_init -no_splash -exit -log $(2) $(1)

# An interactive session, for a look at a saved stage
LAYOUT_SHELL = $(LAYPNR) -threads $(TOOL_THREADS) -no_init

# EQUIVALENCE
# A layout netlist against the RTL, in functional mode: scan_en and
# test_mode held at 0, and the scan outputs, which the RTL drives low, taken
# off both sides. The checker refuses inputs in its own folder and paths
# through links, so it runs in the real folder with the inputs one below.
# $(1): folder, $(2): top, $(3): layout netlist, $(4): clocks, $(5): black boxes
define EQUIV_CHECK
	rm -rf $(1) && mkdir -p $(1)/in
	$(GATESYN) ref --top $(2) -o $(1)/in/reference.v --findings $(1)/in/reference.found \
	  --remove-port scan_out $(foreach box,$(5),--blackbox $(box)) \
	  -I $(VERILOG_INCLUDE_DIRS) $(foreach lib,$(LIB_FILES) $(MACRO_LIB_FILES),--lib $(lib)) $(VERILOG_FILES) \
	  > $(1)/reference.log 2>&1
	sed -e 's/^\( *\)output \(.*\) scan_out;/\1wire \2 scan_out;/' -e 's/scan_out,//; s/, *scan_out)/)/' \
	  $(3) > $(1)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(LIB_FILES) $(MACRO_LIB_FILES),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(eval) ,$(comma) ,$(4))]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(TOOL_THREADS)" \
	  "budget_wall_s: 3600" \
	  "report_json: 'report.json'" \
	  "log_file: 'equiv.log'" > $(1)/job.yaml
	cd $(1) && $(EQCHECK) --config job.yaml
endef
comma := ,

# SIMULATION
# $(1): file list, $(2): top, $(3): seed, $(4): plusargs
SIMULATE = $(POPPY) sim --threads $(TOOL_THREADS) -f $(1) --top $(2) --seed $(3) $(4)
