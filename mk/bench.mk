include tools/sim.mk

BENCH_TOP    = dmc_tb
DESIGN_TOP   = ersatz_dmc
BENCH_DIR    = $(BUILD)/bench
# The sign-off command takes the first twelve and no more; the others run from make and in CI
BENCH_SIGNOFF_TESTS = smoke workload reset_mc reset_apb apb_update copy_latency hazards \
                      column_stream bursts refresh write_latency counterexamples
BENCH_MORE_TESTS    = copy_bypass status_reset queue_depth age_cap raised_values least_values write_hits
BENCH_TESTS         = $(BENCH_SIGNOFF_TESTS) $(BENCH_MORE_TESTS)
BENCH_PERIOD = +period_ns=1.111

# More plusargs for every run, such as +seed=N
BENCH_ARGS ?=

# A number runs the design from random two-state values drawn with that seed, in place of four states
BENCH_RANDOM_START ?=

BENCH_RTL    = $(wildcard rtl/common/*.v rtl/channel/*.v rtl/top/*.v) $(wildcard model/macros/*.v)
BENCH_SOURCES = model/ref/dmc_ref_pkg.sv tb/dmc_bench_pkg.sv tb/axi_master.sv tb/apb_master.sv \
                tb/dram_model.sv tb/dmc_tb.sv

.PHONY: bench bench-more bench-verilator FORCE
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

bench-more:
	@failed=0; for test in $(BENCH_MORE_TESTS); do $(MAKE) --no-print-directory bench-$$test || failed=1; done; \
		$(MAKE) --no-print-directory bench-depth32 || failed=1; exit $$failed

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

# DEPTH 32
# Both queues at 32 entries, the largest write-queue depth that the specification accepts. The depths are macros of
# dmc_sizes.vh, which the file list overrides for the design and the bench alike.
DEPTH32_DIR     = $(BENCH_DIR)/depth32
DEPTH32_DEFINES = +define+DMC_WRITE_QUEUE_DEPTH=32 +define+DMC_READ_QUEUE_DEPTH=32
DEPTH32_TESTS   = smoke queue_depth

.PHONY: bench-depth32 bench-verilator-depth32

$(DEPTH32_DIR)/files.f: FORCE
	@mkdir -p $(DEPTH32_DIR)
	@printf '%s\n' $(DEPTH32_DEFINES) +incdir+rtl/common $(BENCH_RTL) $(BENCH_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

bench-depth32-%: $(DEPTH32_DIR)/files.f
	$(call SIM_RUN,$(DEPTH32_DIR)/files.f,$(BENCH_TOP),+test=$* $(BENCH_ARGS) $(BENCH_PERIOD),$(BENCH_RANDOM_START),$(DESIGN_TOP)) \
		> $(DEPTH32_DIR)/$*.log 2>&1 || true
	$(call bench_verdict,$(DEPTH32_DIR)/$*.log,depth 32 $*)

bench-depth32:
	@failed=0; for test in $(DEPTH32_TESTS); do $(MAKE) --no-print-directory bench-depth32-$$test || failed=1; done; exit $$failed

$(DEPTH32_DIR)/verilator/bench: $(DEPTH32_DIR)/files.f $(BENCH_RTL) $(BENCH_SOURCES)
	$(call SIM_BUILD,$(DEPTH32_DIR)/files.f,$(BENCH_TOP),$(DEPTH32_DIR)/verilator) > $(DEPTH32_DIR)/verilator.log 2>&1 \
		|| { grep -m 10 '%Error' $(DEPTH32_DIR)/verilator.log; exit 1; }

bench-verilator-depth32-%: $(DEPTH32_DIR)/verilator/bench
	$(call SIM_PROGRAM,$(DEPTH32_DIR)/verilator,+test=$* $(BENCH_ARGS) $(BENCH_PERIOD)) > $(DEPTH32_DIR)/$*.verilator.log 2>&1 || true
	@grep -E '$(SIM_SECONDS_PATTERN)|^FIGURE ' $(DEPTH32_DIR)/$*.verilator.log || true
	$(call bench_verdict,$(DEPTH32_DIR)/$*.verilator.log,depth 32 $*)

bench-verilator-depth32: $(DEPTH32_DIR)/verilator/bench
	@failed=0; for test in $(DEPTH32_TESTS); do $(MAKE) --no-print-directory bench-verilator-depth32-$$test || failed=1; done; exit $$failed
