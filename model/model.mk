# ===========================================================================
# model.mk  Protocol model checks of the member-change engine
# ===========================================================================

MODEL_SOURCE  := model
MODEL_BUILD   := build/model
MODEL_NAMES   := lif_commands lif_pipeline
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CFLAGS  := -O2 -mcx16 -pthread

MODEL_FAULTS_lif_commands := 1 2 3 4 5 6 7 8
MODEL_FAULTS_lif_pipeline := 1 2 3 4

# Runs of the design, and of the pipeline without the collision forward
MODEL_RUNS := $(MODEL_NAMES) lif_pipeline_noforward

MODEL_FAULT_RUNS := $(foreach name,$(MODEL_NAMES),\
                      $(foreach fault,$(MODEL_FAULTS_$(name)),$(name)_fault$(fault)))

.PHONY: model model-faults
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.pass)

model-faults: $(MODEL_FAULT_RUNS:%=$(MODEL_BUILD)/%.caught)

$(MODEL_BUILD):
	mkdir -p $@

# ---------------------------------------------------------------------------
# Model sources and variants
# ---------------------------------------------------------------------------

$(MODEL_BUILD)/%.m: $(MODEL_SOURCE)/%.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/lif_pipeline_noforward.m: $(MODEL_SOURCE)/lif_pipeline.m | $(MODEL_BUILD)
	sed 's/^  FORWARD : 1;/  FORWARD : 0;/' $< > $@
	grep -q '^  FORWARD : 0;' $@

define model_fault_source
$(MODEL_BUILD)/$(1)_fault$(2).m: $(MODEL_SOURCE)/$(1).m | $(MODEL_BUILD)
	sed 's/^  FAULT : 0;/  FAULT : $(2);/' $$< > $$@
	grep -q '^  FAULT : $(2);' $$@
endef

$(foreach name,$(MODEL_NAMES),\
  $(foreach fault,$(MODEL_FAULTS_$(name)),\
    $(eval $(call model_fault_source,$(name),$(fault)))))

# ---------------------------------------------------------------------------
# Verifier build
# ---------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v rumur > /dev/null || { echo "rumur is missing: apt-get install rumur"; exit 1; }
	rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $<

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# A run that reaches the time limit fails like a run that finds an error.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$*.log); \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, over $(MODEL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: FAIL, see $(MODEL_BUILD)/$*.log"; \
	  grep -A 2 'error trace for' $(MODEL_BUILD)/$*.log | tail -n 1; \
	  exit 1; \
	fi; \
	echo "model $*: pass, $$states in $$seconds s"
	@touch $@

# A fault run passes only when the verifier reports the error.
$(MODEL_BUILD)/%.caught: $(MODEL_BUILD)/%.bin
	@rm -f $@
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, over $(MODEL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ $$status -eq 0 ] || ! grep -q 'error(s) found' $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: FAIL, the fault was not reported"; exit 1; \
	fi; \
	echo "model $*: caught, $$(grep -A 2 'error trace for' $(MODEL_BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//')"
	@touch $@
