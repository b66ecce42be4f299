include tools/sim.mk

BENCH_TOP    = dmc_tb
DESIGN_TOP   = ersatz_dmc
BENCH_DIR    = $(BUILD)/bench
BENCH_TESTS  = smoke workload reset_mc reset_apb apb_update copy_latency hazards \
               column_stream bursts refresh write_latency counterexamples
BENCH_PERIOD = +period_ns=1.111

# More plusargs for every run, such as +seed=N
BENCH_ARGS ?=

# A number runs the design from random two-state values drawn with that seed, in place of four states
BENCH_RANDOM_START ?=

BENCH_RTL    = $(wildcard rtl/common/*.v rtl/channel/*.v rtl/top/*.v) $(wildcard model/macros/*.v)
BENCH_SOURCES = model/ref/dmc_ref_pkg.sv tb/dmc_bench_pkg.sv tb/axi_master.sv tb/apb_master.sv \
                tb/dram_model.sv tb/dmc_tb.sv

.PHONY: bench bench-verilator FORCE
FORCE:

# The list is rewritten only when it changes, so that its date follows its content
$(BENCH_DIR)/files.f: FORCE
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' +incdir+rtl/common $(BENCH_RTL) $(BENCH_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A run passes when its last line before the simulator's own report is BENCH PASS
define bench_verdict
	@grep -v -E '^- |^FIGURE ' $(1) | grep -v '^\s*$$' | tail -n 1 | grep -qx 'BENCH PASS' \
		&& echo "$(2): pass" || { grep -m 5 -E 'ERROR|BENCH FAIL|Error' $(1); echo "$(2): FAIL"; exit 1; }
endef

# SIMULATOR
bench-%: $(BENCH_DIR)/files.f
	$(call SIM_RUN,$(BENCH_DIR)/files.f,$(BENCH_TOP),+test=$* $(BENCH_ARGS) $(BENCH_PERIOD),$(BENCH_RANDOM_START),$(DESIGN_TOP)) \
		> $(BENCH_DIR)/$*.log 2>&1 || true
	$(call bench_verdict,$(BENCH_DIR)/$*.log,$*)

bench:
	@failed=0; for test in $(BENCH_TESTS); do $(MAKE) --no-print-directory bench-$$test || failed=1; done; exit $$failed

# VERILATOR
$(BENCH_DIR)/verilator/bench: $(BENCH_DIR)/files.f $(BENCH_RTL) $(BENCH_SOURCES)
	$(call SIM_BUILD,$(BENCH_DIR)/files.f,$(BENCH_TOP),$(BENCH_DIR)/verilator) > $(BENCH_DIR)/verilator.log 2>&1 \
		|| { grep -m 10 '%Error' $(BENCH_DIR)/verilator.log; exit 1; }

bench-verilator-%: $(BENCH_DIR)/verilator/bench
	$(call SIM_PROGRAM,$(BENCH_DIR)/verilator,+test=$* $(BENCH_ARGS) $(BENCH_PERIOD)) > $(BENCH_DIR)/$*.verilator.log 2>&1 || true
	@grep -E '$(SIM_SECONDS_PATTERN)|^FIGURE ' $(BENCH_DIR)/$*.verilator.log || true
	$(call bench_verdict,$(BENCH_DIR)/$*.verilator.log,$*)

bench-verilator: $(BENCH_DIR)/verilator/bench
	@failed=0; for test in $(BENCH_TESTS); do $(MAKE) --no-print-directory bench-verilator-$$test || failed=1; done; exit $$failed
