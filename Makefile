# LNS session engine: synthesis, checks and layout of lns_slice and lns_engine

.DEFAULT_GOAL := help
SHELL := /bin/bash

BUILD := build
SLICE_DIR := $(BUILD)/lns_slice
ENGINE_DIR := $(BUILD)/lns_engine

include tools/tools.mk
include checks/checks.mk

# RTL lists come from each level's design file, so synthesis, lint and
# sign-off read the same sources in the same order.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
SLICE_RTL := $(call design_files,lns_slice)
ENGINE_RTL := $(call design_files,lns_engine)

.PHONY: help synth synth-slice synth-engine lint eqcheck-slice eqcheck-engine model
.PHONY: early-slice early-engine signoff-sources ci gate-slice gate-engine slvt-share slvt-share-final

help:
	@echo "targets: synth-slice synth-engine lint eqcheck-slice eqcheck-engine model bench xcheck"
	@echo "         early-slice early-engine signoff-sources ci"
	@echo "         layout: floorplan-slice place-slice groute-slice views-slice floorplan-engine place-engine"
	@echo "         checks: gate-slice gate-engine check-floorplan slvt-share"
	@echo "         sign-off: signoff (both levels and the own checks), handoff"

# synthesis
synth: synth-slice synth-engine

synth-slice: $(SLICE_DIR)/synth.v

synth-engine: $(ENGINE_DIR)/synth.v

$(SLICE_DIR)/synth.v: $(SLICE_RTL) constraints/lns_slice.func.sdc designs/lns_slice.json tools/synth.tcl
	$(call synthesize,lns_slice,$(SLICE_DIR),$(SLICE_RTL),constraints/lns_slice.func.sdc,)

# The slices are hardened blocks, so the top is built around their ports.
$(ENGINE_DIR)/synth.v: $(ENGINE_RTL) constraints/lns_engine.func.sdc designs/lns_engine.json tools/synth.tcl
	$(call synthesize,lns_engine,$(ENGINE_DIR),$(ENGINE_RTL),constraints/lns_engine.func.sdc,lns_slice)

# checks
lint:
	$(call lint_rtl,lns_engine,$(ENGINE_RTL),sim/fakeram7_64x256.sv)

eqcheck-slice: $(SLICE_DIR)/synth.v
	$(call equivalence,lns_slice,$(SLICE_DIR),clk_core)

eqcheck-engine: $(ENGINE_DIR)/synth.v
	$(call equivalence,lns_engine,$(ENGINE_DIR),clk_core clk_reg)

model:
	$(MAKE) -C model model

# sign-off on the sources, and early sign-off of the constraints on the
# synthesized netlists until a level is placed
signoff-sources:
	signoff run signoff/lns_slice.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff_slice_sources
	signoff run signoff/lns_engine.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff_engine_sources

early-slice: place-slice
	signoff run signoff/lns_slice.toml --early $(SLICE_DIR)/place.def --out $(BUILD)/signoff_slice_early

early-engine: place-engine
	signoff run signoff/lns_engine.toml --early $(ENGINE_DIR)/place.def --out $(BUILD)/signoff_engine_early

# CI gate on the last database of each level's flow
BLOCK_VIEWS_lns_engine = BLOCK_LEFS=$(SLICE_DIR)/lns_slice.lef \
  BLOCK_LIBS_SLOW=$(SLICE_DIR)/lns_slice_slow.lib BLOCK_LIBS_FAST=$(SLICE_DIR)/lns_slice_fast.lib

gate-slice: eco-slice $(SLICE_DIR)/final.spef
	$(call flow_gate,lns_slice,$(SLICE_DIR)/eco.odb,constraints/lns_slice.func.sdc,constraints/lns_slice.shift.sdc,1,1,$(SLICE_DIR)/reports/eco_drc.rpt,$(SLICE_DIR)/final_slow.spef,$(SLICE_DIR)/final_fast.spef)

gate-engine: eco-engine
	$(call flow_gate,lns_engine,$(ENGINE_DIR)/eco.odb,constraints/lns_engine.func.sdc,constraints/lns_engine.shift.sdc,1,1,$(ENGINE_DIR)/reports/eco_drc.rpt,$(ENGINE_DIR)/final_slow.spef,$(ENGINE_DIR)/final_fast.spef)

slvt-share: $(SLICE_DIR)/synth.v $(ENGINE_DIR)/synth.v
	python3 $(CHECKS_DIR)/slvt_share.py $(ENGINE_DIR)/synth.v $(SLICE_DIR)/synth.v:4

# Repair and the clock trees may add cells of any flavour, so sign-off counts
# the routed netlists.
slvt-share-final:
	python3 $(CHECKS_DIR)/slvt_share.py $(ENGINE_DIR)/final.v $(SLICE_DIR)/final.v:4

# Whole sign-off of both levels from their routed GDS, then the project's own
# checks. Every part runs, and the target fails at the end if one failed.
SIGNOFF_PARTS := signoff-slice signoff-engine flat-timing clock-insertion ir-sum scan-shift slvt-share-final check-floorplan xcheck
.PHONY: signoff signoff-slice signoff-engine

signoff-slice: $(SLICE_DIR)/final.gds $(SLICE_DIR)/lns_slice.lef
	signoff run signoff/lns_slice.toml --out $(BUILD)/signoff/lns_slice

signoff-engine: $(ENGINE_DIR)/final.gds
	signoff run signoff/lns_engine.toml --out $(BUILD)/signoff/lns_engine

signoff: synth
	@failed=""; for part in $(SIGNOFF_PARTS); do \
	  $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; done; \
	  if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	  echo "make signoff: every part passed"

ci: lint eqcheck-slice eqcheck-engine gate-slice gate-engine check-floorplan \
  early-slice early-engine slvt-share signoff-sources

# testbench (bench, xcheck) and layout
-include tb/tb.mk
-include flow/flow.mk
