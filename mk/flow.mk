# Synthesis and layout, one level at a time. Called with DESIGN set, from the
# targets of the Makefile. Every stage reads the database of the stage before
# it and is run again only when the content of one of its inputs, or one of
# the settings that it reads, has changed.

ifneq ($(DESIGN),)

include flow/asap7.mk
include flow/$(DESIGN)/config.mk

export BUILD_DIR = $(BUILD)/$(DESIGN)
export SYNTH_DIR = $(BUILD_DIR)/synth
export SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v
export NUM_CORES = $(TOOL_THREADS)
export EXTRA_LEF ?=
export EXTRA_LIB_FILES ?=

# Settings that each stage reads; a change to one of them redoes the stage
SYNTH_SETTINGS     = VERILOG_FILES VERILOG_INCLUDE_DIRS SYNTH_BLACKBOXES MACRO_LIB_FILES LIB_FILES \
                     DONT_USE_CELLS SYNTH_GOAL SYNTH_EFFORT SYNTH_LEAST_PERIOD SYNTH_KEEP_MIN_SIZE
FLOORPLAN_SETTINGS = $(FLOORPLAN_VARIABLES) EXTRA_LEF EXTRA_LIB_FILES LIB_FILES
PDN_SETTINGS       = $(PDN_VARIABLES)
SCAN_SETTINGS      = $(SCAN_VARIABLES)
PLACE_SETTINGS     = $(PLACE_VARIABLES)
STITCH_SETTINGS    = $(SCAN_VARIABLES)
DETAIL_SETTINGS    = $(PLACE_VARIABLES)
CTS_SETTINGS       = $(PLACE_VARIABLES) $(CTS_VARIABLES)
ROUTE_SETTINGS     = $(CTS_VARIABLES) $(ROUTE_VARIABLES)

# HASH STAMPS
# $(1): stamp, $(2): input files, $(3): names of settings. The stamp is
# written only when the hash differs, so its date moves with the content.
define hash_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) ; $(foreach v,$(3),printf '%s=%s\n' '$(v)' '$(strip $($(v)))' ;) } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# SYNTHESIS
$(SYNTH_DIR)/synth.hash: FORCE
	$(call hash_stamp,$@,tools/tools.mk tools/synth.tcl $(SDC_FILE) $(VERILOG_FILES) $(VERILOG_HEADERS),$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.hash
	rm -rf $(SYNTH_DIR)/stages
	$(call SYNTHESIZE,$(SYNTH_DIR)/synth.run.json) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	flow/unit_cells.sh $@ > $(SYNTH_DIR)/unit_cells.txt

# LAYOUT STAGES
# $(1): stage, $(2): script, $(3): input database or netlist, $(4): settings,
# $(5): further scripts that it sources.
# Every stage also reads the level's own additions, where it has any.
LEVEL_SETUP = $(wildcard flow/$(DESIGN)/level.tcl)

define layout_stage
$(BUILD_DIR)/$(1).hash: FORCE $(3)
	$$(call hash_stamp,$$@,tools/tools.mk $(LAYOUT_HOOKS) flow/common.tcl $(LEVEL_SETUP) $(2) $(5) $(3) $(SDC_FILE) $(EXTRA_LEF),$(4) EXTRA_LEF)

$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(1).hash
	STAGE=$(1) STAGE_INPUT=$(3) $$(call LAYOUT,$(2),$(BUILD_DIR)/$(1).log) > /dev/null 2>&1 || { tail -30 $(BUILD_DIR)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,floorplan,flow/$(DESIGN)/floorplan.tcl,$(SYNTH_NETLIST),$(FLOORPLAN_SETTINGS)))
$(eval $(call layout_stage,pdn,flow/$(DESIGN)/pdn.tcl,$(BUILD_DIR)/floorplan.odb,$(PDN_SETTINGS)))
$(eval $(call layout_stage,scan,flow/scan_insert.tcl,$(BUILD_DIR)/pdn.odb,$(SCAN_SETTINGS)))
$(eval $(call layout_stage,place,flow/place.tcl,$(BUILD_DIR)/scan.odb,$(PLACE_SETTINGS)))
$(eval $(call layout_stage,stitch,flow/scan_stitch.tcl,$(BUILD_DIR)/place.odb,$(STITCH_SETTINGS)))
$(eval $(call layout_stage,detail,flow/detail_place.tcl,$(BUILD_DIR)/stitch.odb,$(DETAIL_SETTINGS)))
# A level may bring its own script for a stage, in its own folder
stage_script = $(or $(wildcard flow/$(DESIGN)/$(1).tcl),flow/$(1).tcl)

$(eval $(call layout_stage,cts,$(call stage_script,cts),$(BUILD_DIR)/detail.odb,$(CTS_SETTINGS)))
$(eval $(call layout_stage,groute,flow/global_route.tcl,$(BUILD_DIR)/cts.odb,$(ROUTE_SETTINGS)))
$(eval $(call layout_stage,route,flow/detail_route.tcl,$(BUILD_DIR)/groute.odb,$(ROUTE_SETTINGS)))
$(eval $(call layout_stage,eco,flow/eco.tcl,$(BUILD_DIR)/route.odb,$(ROUTE_SETTINGS) DETOUR_BUFFER ECO_SETUP_MARGIN ECO_SLEW_MARGIN HELD_PORTS,flow/held_ports.tcl))
$(BUILD_DIR)/route.spef: $(BUILD_DIR)/route.odb
# A second repair round, where the level asks for it, mends what the wires
# of the first round's new and moved cells brought (run 015). It is the eco
# stage again, with its checks, saved under its own name.
$(BUILD_DIR)/eco2.hash: FORCE $(BUILD_DIR)/eco.odb
	$(call hash_stamp,$@,tools/tools.mk $(LAYOUT_HOOKS) flow/common.tcl $(LEVEL_SETUP) flow/eco.tcl flow/held_ports.tcl $(BUILD_DIR)/eco.odb $(SDC_FILE) $(EXTRA_LEF),$(ROUTE_SETTINGS) DETOUR_BUFFER ECO_SETUP_MARGIN ECO_SLEW_MARGIN HELD_PORTS EXTRA_LEF)

$(BUILD_DIR)/eco2.odb: $(BUILD_DIR)/eco2.hash
	STAGE=eco SAVE_AS=eco2 STAGE_INPUT=$(BUILD_DIR)/eco.odb $(call LAYOUT,flow/eco.tcl,$(BUILD_DIR)/eco2.log) > /dev/null 2>&1 \
	  || { tail -30 $(BUILD_DIR)/eco2.log; exit 1; }
$(BUILD_DIR)/eco.spef: $(BUILD_DIR)/eco.odb
ECO_LAST = $(BUILD_DIR)/$(if $(filter 2,$(ECO_ROUNDS)),eco2,eco).odb
$(eval $(call layout_stage,final,flow/final.tcl,$(ECO_LAST),FILL_CELLS HELD_PORTS,flow/held_ports.tcl))

# GDS
# The final DEF with the drawn cells merged in, by KLayout
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb flow/merge_gds.py $(BLOCK_GDS)
	KLAYOUT_TECH=$(KLAYOUT_TECH) CELL_GDS="$(CELL_GDS)" \
	  klayout -zz -r flow/merge_gds.py -rd def=$(BUILD_DIR)/final.def -rd out=$@ > $(BUILD_DIR)/gds.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/gds.log; exit 1; }

# ABSTRACT AND VIEWS
# The partition's LEF and a timing model for each corner, one session each:
# from the placed database for the top's early start (abstract), and from
# the routed one with its extracted wires for hand-off and sign-off (views).
# $(1): folder, $(2): database, $(3): parasitics or nothing
define partition_views
$(BUILD_DIR)/$(1).hash: FORCE $(2) $(3)
	$$(call hash_stamp,$$@,tools/tools.mk $(LAYOUT_HOOKS) flow/common.tcl $(LEVEL_SETUP) flow/abstract.tcl flow/abstract_pins.py $(2) $(3) $(SDC_FILE),$(ABSTRACT_VARIABLES))

$(BUILD_DIR)/$(1)/$(DESIGN).lef: $(BUILD_DIR)/$(1).hash
	@for corner in SS TT FF; do \
	  case $$$$corner in SS) libs="$(LIB_FILES)";; TT) libs="$(TYP_LIB_FILES)";; FF) libs="$(FAST_LIB_FILES)";; esac; \
	  STAGE=$(1) VIEW_DIR=$(1) VIEW_SPEF=$(3) VIEW_CORNER=$$$$corner CORNER_LIB_FILES="$$$$libs" STAGE_INPUT=$(2) \
	    $$(call LAYOUT,flow/abstract.tcl,$(BUILD_DIR)/$(1)_$$$$corner.log) > /dev/null 2>&1 \
	    || { tail -30 $(BUILD_DIR)/$(1)_$$$$corner.log; exit 1; }; \
	done
endef

$(eval $(call partition_views,abstract,$(BUILD_DIR)/detail.odb,))
$(eval $(call partition_views,views,$(BUILD_DIR)/final.odb,$(BUILD_DIR)/final.spef))
$(BUILD_DIR)/final.spef: $(BUILD_DIR)/final.odb

.PHONY: synth floorplan pdn scan place stitch detail cts groute route eco eco2 final gds abstract views checks equiv layout-run
synth: $(SYNTH_NETLIST)
floorplan pdn scan place stitch detail cts groute route eco eco2 final: %: $(BUILD_DIR)/%.odb
gds: $(BUILD_DIR)/final.gds
abstract: $(BUILD_DIR)/abstract/$(DESIGN).lef
views: $(BUILD_DIR)/views/$(DESIGN).lef

# EQUIVALENCE
# The last netlist of the placement flow against the RTL
EQUIV_STAGE ?= stitch
equiv:
	$(call EQUIV_CHECK,$(realpath $(BUILD_DIR))/equiv,$(DESIGN),$(realpath $(BUILD_DIR))/$(EQUIV_STAGE).v,$(EQUIV_CLOCKS),$(SYNTH_BLACKBOXES))

# A script of one's own on a saved stage, for a look or a trial
# (make DESIGN=... layout-run SCRIPT=... STAGE_INPUT=... LOG=...)
layout-run:
	STAGE=$(or $(STAGE),trial) STAGE_INPUT=$(STAGE_INPUT) $(call LAYOUT,$(SCRIPT),$(or $(LOG),$(BUILD_DIR)/trial.log))

# FLOORPLAN AND SCAN CHECKS
CHECK_STAGE ?= detail
checks:
	python3 checks/floorplan_scan.py $(DESIGN) $(BUILD_DIR)/$(CHECK_STAGE).def $(BUILD_DIR)/floorplan.def

endif
