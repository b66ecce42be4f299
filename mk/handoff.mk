# Hand-off views of both levels, gathered in build/handoff/ from the final
# layouts, with the hold-cell report of each level from its share check.
HANDOFF_DIR   = $(BUILD)/handoff
HANDOFF_LEVELS = dmc_channel ersatz_dmc

.PHONY: handoff
handoff:
	$(MAKE) DESIGN=dmc_channel final gds views
	$(MAKE) DESIGN=ersatz_dmc final gds
	@mkdir -p $(HANDOFF_DIR)
	cp $(BUILD)/ersatz_dmc/final.gds $(HANDOFF_DIR)/ersatz_dmc.gds
	cp $(BUILD)/dmc_channel/views/dmc_channel.lef $(BUILD)/dmc_channel/views/dmc_channel_*.lib $(HANDOFF_DIR)/
	@for level in $(HANDOFF_LEVELS); do \
	  cp $(BUILD)/$$level/final.v $(HANDOFF_DIR)/$$level.v && \
	  cp $(BUILD)/$$level/final.spef $(HANDOFF_DIR)/$$level.spef && \
	  cp constraints/$$level.func.sdc $(HANDOFF_DIR)/$$level.func.sdc && \
	  cp constraints/$$level.shift.sdc $(HANDOFF_DIR)/$$level.shift.sdc && \
	  python3 flow/pin_order.py $(BUILD)/$$level/final.def > $(HANDOFF_DIR)/$$level.pins || exit 1; \
	  $(MAKE) --no-print-directory check-shares LEVEL=$$level DB=$(BUILD)/$$level/final.def \
	    PARTITION_DB=$(BUILD)/dmc_channel/final.def > $(HANDOFF_DIR)/$$level.shares.txt || true; \
	  cp $(BUILD)/checks/$$level/$$level.hold_cells.rpt $(HANDOFF_DIR)/ || exit 1; \
	done
	@ls $(HANDOFF_DIR)
