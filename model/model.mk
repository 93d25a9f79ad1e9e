# ----------------------------------------------------------------------------
# model.mk  Murphi protocol models, checked with Rumur
# ----------------------------------------------------------------------------

MODEL_BUILD    := build/model
MODEL_NAMES    := $(basename $(notdir $(wildcard model/*.m)))
MODEL_CHECKERS := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
MODEL_PASSES   := $(addsuffix .pass,$(MODEL_CHECKERS))
MODEL_THREADS  := 4
MODEL_TIMEOUT  := 300

.PHONY: model

model: $(MODEL_PASSES)
	@cat $(MODEL_PASSES)

$(MODEL_BUILD):
	mkdir -p $@

# Generate the checker
$(MODEL_BUILD)/%.c: model/%.m model/model.mk | $(MODEL_BUILD)
	@command -v rumur > /dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	rumur --threads $(MODEL_THREADS) --pack-state off --colour off --output $@ $<

# Compile
$(MODEL_CHECKERS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run. The checker exits non-zero on an error, and a run past the time limit
# counts as a failure, so a pass needs both a zero exit and Rumur's summary.
$(MODEL_PASSES): $(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%
	@rm -f $@
	@echo "model: checking $*"
	@status=0; \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -v "states explored in" $(MODEL_BUILD)/$*.log | tail -n 60; \
	  echo "model: $* FAILED with status $$status (log in $(MODEL_BUILD)/$*.log)"; \
	  exit 1; \
	fi
	@echo "$*: $$(grep -E 'states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*//')" > $@
