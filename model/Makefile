# Murphi models of the lane and the reorder pool, checked with rumur

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(MODEL_DIR)/../build/model
MODEL_NAMES := lns_messages lns_pipeline

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16 -pthread
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300

.PHONY: model model-search $(addprefix model-,$(MODEL_NAMES))
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)

model: $(addprefix model-,$(MODEL_NAMES)) model-search

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off --colour off --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

# A run fails on any error, a cover that was not hit, or the time limit.
$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_BUILD)/%.bin
	@echo "checking $*"
	@status=0; start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	tail -n 1 $(MODEL_BUILD)/$*.log; \
	echo "$* took $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -A 3 "error trace for\|not hit" $(MODEL_BUILD)/$*.log; \
	  echo "$* failed (exit $$status), see $(MODEL_BUILD)/$*.log"; \
	  exit 1; \
	fi

# probe count of the scanner's force search
model-search:
	python3 $(MODEL_DIR)/search_bound.py
