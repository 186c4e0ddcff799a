# MODEL CHECKS
MODEL_BUILD := build/model
MODEL_NAMES := messages pipeline
MODEL_TIMEOUT := 300
MODEL_RUMUR_FLAGS := --threads 4 --colour off
MODEL_RUMUR_FLAGS_pipeline := --pack-state off

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  if timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name.verifier > $$log 2>&1 \
	     && grep -q 'No error found' $$log && grep -q ' states, ' $$log; then \
	    echo "model $$name: pass, $$(grep ' states, ' $$log | tr -d '\t')"; \
	  else \
	    echo "model $$name: FAIL (exit or time-out), see $$log"; \
	    grep -A2 'error trace for' $$log; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)

$(MODEL_BUILD)/%.c: models/%.m | $(MODEL_BUILD)
	rumur $(MODEL_RUMUR_FLAGS) $(MODEL_RUMUR_FLAGS_$*) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD):
	mkdir -p $@
