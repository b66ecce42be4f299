# Continuous integration: the bench with coverage and mutants at both levels, the
# bench's runs beyond the sign-off command's twelve,
# the partition through global placement with its floorplan and scan checks,
# equivalence of that netlist with the RTL, and the early constraint checks of
# every level.

# The partition's flow-ci target ends with the equivalence check of its
# stitched netlist against the RTL.
.PHONY: ci ci-function ci-flow ci-early

SIGNOFF_CI = $(BUILD)/signoff-ci

ci: ci-function ci-flow ci-early

ci-function:
	signoff run signoff/ersatz_dmc.toml -j 8 --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/ersatz_dmc-function
	$(MAKE) bench-more
	signoff run signoff/dmc_channel.toml -j 8 --only lock,design --out $(SIGNOFF_CI)/dmc_channel-function

ci-flow:
	$(MAKE) flow-ci

ci-early: ci-flow
	signoff run signoff/dmc_channel.toml -j 8 --early $(BUILD)/dmc_channel/stitch.def --out $(SIGNOFF_CI)/dmc_channel-early
	$(MAKE) DESIGN=ersatz_dmc synth
	signoff run signoff/ersatz_dmc.toml -j 8 --early $(BUILD)/ersatz_dmc/synth/ersatz_dmc.v --out $(SIGNOFF_CI)/ersatz_dmc-early
