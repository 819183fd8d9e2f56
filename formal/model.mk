# ----------------------------------------------------------------------------
# model.mk
# Murphi protocol models, run by hand outside CI
# ----------------------------------------------------------------------------

MODEL_BUILD   := build/model
MODEL_NAMES   := request_path lane_pipeline
MODEL_RUNS    := $(MODEL_NAMES:%=model-%)
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

.PHONY: model $(MODEL_RUNS)
.PRECIOUS: $(MODEL_BUILD)/%.c

model: $(MODEL_RUNS)

# Generate and compile each verifier
$(MODEL_BUILD)/%.c: formal/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A verifier exits non-zero on any error, and timeout ends a run that grew
# past its budget, so both fail the target.
$(MODEL_RUNS): model-%: $(MODEL_BUILD)/%
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	tail -n 1 $(MODEL_BUILD)/$*.log
