BUILD ?= build
export BUILD

.DEFAULT_GOAL := all

include tools/tools.mk
-include mk/*.mk

# LEVELS
# The partition is built first: the top reads its abstract.
PARTITION = dmc_channel
TOP       = ersatz_dmc

ifeq ($(DESIGN),)
.PHONY: all synth floorplan place checks flow-ci signoff
all: place

synth:
	$(MAKE) DESIGN=$(PARTITION) synth
	$(MAKE) DESIGN=$(TOP) synth

floorplan:
	$(MAKE) DESIGN=$(PARTITION) floorplan
	$(MAKE) DESIGN=$(PARTITION) abstract
	$(MAKE) DESIGN=$(TOP) floorplan

place:
	$(MAKE) DESIGN=$(PARTITION) detail abstract
	$(MAKE) DESIGN=$(TOP) detail

checks: place
	$(MAKE) DESIGN=$(PARTITION) checks
	$(MAKE) DESIGN=$(TOP) checks

# SIGN-OFF
# Every level from a clean build to GDS, then the sign-off command on each,
# the partition first, and the project's own checks on the final layouts and
# the partition's routed views. The top joins once its flow goes past
# placement, that is once its configuration has clock tree settings.
TOP_TO_GDS = $(shell grep -qs '^CTS_VARIABLES' flow/$(TOP)/config.mk && echo yes)

signoff:
	rm -rf $(BUILD)/$(PARTITION) $(BUILD)/$(TOP) $(BUILD)/signoff
	$(MAKE) DESIGN=$(PARTITION) final gds views
	signoff run signoff/$(PARTITION).toml -j 8
ifeq ($(TOP_TO_GDS),yes)
	$(MAKE) DESIGN=$(TOP) final gds
	signoff run signoff/$(TOP).toml -j 8
endif
ifneq ($(wildcard mk/checks.mk),)
	$(MAKE) own-checks 'DB=$$(BUILD)/$$(LEVEL)/final.def' 'PARTITION_DB=$$(BUILD)/$$(CHECK_PARTITION)/final.def' \
	  'CHECK_VIEWS=$$(BUILD)/$$(CHECK_PARTITION)/views'
endif

# The part of the flow that runs on every change: the partition through
# global placement and scan stitching, its floorplan and scan checks, and the
# equivalence of its netlist with the RTL.
flow-ci:
	$(MAKE) DESIGN=$(PARTITION) stitch
	$(MAKE) DESIGN=$(PARTITION) checks CHECK_STAGE=stitch
	$(MAKE) DESIGN=$(PARTITION) equiv EQUIV_STAGE=stitch
endif
