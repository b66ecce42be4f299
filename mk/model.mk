MODEL_DIR     = model/murphi
MODEL_OUT     = $(BUILD)/model
MODEL_THREADS = 4
MODEL_RUN     = sh $(MODEL_DIR)/run.sh --threads $(MODEL_THREADS) --out $(MODEL_OUT)

# BROKEN VARIANTS
# Each variant switches off one rule and names the error that must catch it.
MODEL_BROKEN = messages-release-in-search messages-release-own-path \
               messages-search-exit-out-of-order messages-blocked-reads-wait \
               messages-waited-write-not-due messages-older-writes-not-due \
               messages-waited-read-not-due \
               pipeline-release-before-copy pipeline-no-read-bypass pipeline-no-write-bypass \
               pipeline-one-bit-read-credit pipeline-waited-write-not-due \
               pipeline-older-writes-not-due pipeline-waited-read-not-due

messages-release-in-search.set           = RELEASE_AFTER_SEARCH=false
messages-release-in-search.expect        = write-buffer line reallocated while a copy or fetch can read it
messages-release-own-path.set            = RELEASE_WITH_COPIES=false
messages-release-own-path.expect         = write-buffer line reallocated while a copy or fetch can read it
messages-search-exit-out-of-order.set    = SEARCH_EXIT_IN_ORDER=false
messages-search-exit-out-of-order.expect = read returned other data than the latest write ordered before it
messages-blocked-reads-wait.set          = READY_READS_ONLY=false WAITED_WRITE_DUE=false
messages-blocked-reads-wait.expect       = every request completes when no read stream runs
messages-waited-write-not-due.set        = WAITED_WRITE_DUE=false
messages-waited-write-not-due.expect     = every read completes
messages-older-writes-not-due.set        = OLDER_WRITES_DUE=false
messages-older-writes-not-due.expect     = every read completes
messages-waited-read-not-due.set         = WAITED_READ_DUE=false
messages-waited-read-not-due.expect      = every request completes when no read stream runs

pipeline-release-before-copy.set         = EXIT_AT_ISSUE=false COPY_BEFORE_RELEASE=false
pipeline-release-before-copy.expect      = copy or release of a line after its release
pipeline-no-read-bypass.set              = READ_SEES_ISSUE=false
pipeline-no-read-bypass.expect           = every read completes
pipeline-no-write-bypass.set             = WRITE_SEES_ISSUE=false
pipeline-no-write-bypass.expect          = every request completes and every credit returns
pipeline-one-bit-read-credit.set         = COUNTED_READ_CREDITS=false
pipeline-one-bit-read-credit.expect      = every request completes and every credit returns
pipeline-waited-write-not-due.set        = WAITED_WRITE_DUE=false
pipeline-waited-write-not-due.expect     = every read completes
pipeline-older-writes-not-due.set        = OLDER_WRITES_DUE=false
pipeline-older-writes-not-due.expect     = every read completes
pipeline-waited-read-not-due.set         = WAITED_READ_DUE=false
pipeline-waited-read-not-due.expect      = every request completes and every credit returns

model_file = $(MODEL_DIR)/$(firstword $(subst -, ,$(1))).m
model_sets = $(foreach setting,$($(1).set),--set $(setting))

.PHONY: model model-check model-caught
.NOTPARALLEL: model
model: model-check model-caught

model-check:
	$(MODEL_RUN) --name messages $(MODEL_DIR)/messages.m
	$(MODEL_RUN) --name pipeline $(MODEL_DIR)/pipeline.m
	$(MODEL_RUN) --name pipeline-exit-at-data --set EXIT_AT_ISSUE=false $(MODEL_DIR)/pipeline.m

# Variants run one after another, so that no more than MODEL_THREADS cores are busy
model-caught:
	@failed=0; \
	$(foreach variant,$(MODEL_BROKEN),$(MODEL_RUN) --name $(variant) $(call model_sets,$(variant)) \
		--expect '$($(variant).expect)' $(call model_file,$(variant)) || failed=1;) \
	exit $$failed

model-broken-%:
	$(MODEL_RUN) --name $* $(call model_sets,$*) $(call model_file,$*)
