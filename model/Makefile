# Model checks of the lane decision and the bank slice pipeline

MODELS := lane_decision slice_pipeline
BUILD ?= ../build/model
THREADS ?= 4

RUMUR ?= rumur
CC := cc
MODEL_CFLAGS := -O2 -mcx16

RUNS := $(MODELS:%=%.run)

.PHONY: model $(RUNS)
.SECONDARY: $(MODELS:%=$(BUILD)/%.c)

model: $(RUNS)

# The checker generator comes from Debian's rumur package.
$(BUILD)/.rumur: | $(BUILD)
	command -v $(RUMUR) >/dev/null || { apt-get update && apt-get install -y rumur; }
	touch $@

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD) $(BUILD)/.rumur
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The checker exits with 1 on any failed property or missed cover.
$(RUNS): %.run: $(BUILD)/%
	@echo "checking $*"
	@$< > $(BUILD)/$*.log 2>&1 || { grep -v 'states explored' $(BUILD)/$*.log | tail -n 80; exit 1; }
	@grep -A 2 '^State Space Explored' $(BUILD)/$*.log | tail -n 1
