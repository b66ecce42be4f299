BUILD ?= build
export BUILD

include tools/tools.mk
-include mk/*.mk

# LEVELS
# The partition is built first: the top reads its abstract.
PARTITION = dmc_channel
TOP       = ersatz_dmc

ifeq ($(DESIGN),)
.PHONY: all synth floorplan place checks flow-ci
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

# The part of the flow that runs on every change: the partition through
# global placement and scan stitching, its floorplan and scan checks, and the
# equivalence of its netlist with the RTL.
flow-ci:
	$(MAKE) DESIGN=$(PARTITION) stitch
	$(MAKE) DESIGN=$(PARTITION) checks CHECK_STAGE=stitch
	$(MAKE) DESIGN=$(PARTITION) equiv EQUIV_STAGE=stitch
endif
