# Murphi models of the coherence protocol and the slice pipeline (rumur)

MODELS := protocol pipeline
BUILD ?= $(abspath ../build/model)
RUMUR ?= rumur
CC ?= cc
THREADS := 4
LIMIT := 300

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --pack-state off
MODEL_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model $(MODELS:%=run-%)

model: $(MODELS:%=run-%)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a checker that runs past the limit counts as a failure
$(MODELS:%=run-%): run-%: $(BUILD)/%
	@echo "checking $*"
	@/usr/bin/time -f "$*: %e s, %M KB" timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -E "states, .* rules fired|: [0-9.]+ s, [0-9]+ KB" $(BUILD)/$*.log || true; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -A4 "error trace for" $(BUILD)/$*.log; \
	  echo "$*: error found or not finished within $(LIMIT) s, see $(BUILD)/$*.log"; \
	  exit 1; \
	fi
