MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_NAMES := record_protocol slice_pipeline fill_responses

.PHONY: model $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)

$(MODEL_BUILD)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A verifier that finds an error, crashes or runs out of time fails the target.
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_BUILD)/%.verifier
	@timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 60 $(MODEL_BUILD)/$*.log; echo "model $*: FAIL"; exit 1; }
	@grep -q "No error found" $(MODEL_BUILD)/$*.log || { echo "model $*: FAIL"; exit 1; }
	@grep -E "states, .* rules fired|cover" $(MODEL_BUILD)/$*.log
	@echo "model $*: PASS"
