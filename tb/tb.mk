# Testbench builds and runs: make -f tb/tb.mk bench | xcheck (from the project root)

ROOT ?= $(CURDIR)
TB_BUILD ?= $(ROOT)/build/tb
TB_JOBS ?= 3

# simulator commands, unless the project's Makefile has included them
ifndef VERILATE
THREADS ?= $(TB_JOBS)
include $(ROOT)/tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
PERIOD_NS ?= 0.711111

RTL_PACKAGES := $(ROOT)/rtl/lns_pkg.sv $(wildcard $(ROOT)/rtl/lns_slice_pkg.sv)
RTL_FILES := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(wildcard $(ROOT)/rtl/*.sv)) $(ROOT)/sim/fakeram7_64x256.sv

# The kit's SRAM models OR a write into the old word. The copies in the build
# folder write the word, as the macros do.
KIT_RAMS := $(TB_BUILD)/kit/fakeram_256x128.v $(TB_BUILD)/kit/fakeram_256x64.v
KIT_CELLS := $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

ENGINE_RUNS := $(shell sed -n 's/^engine *//p' $(ROOT)/tb/runs.txt | cut -d'|' -f1)
SLICE_RUNS := $(shell sed -n 's/^slice *//p' $(ROOT)/tb/runs.txt | cut -d'|' -f1)

# the compiler cache, where installed, keeps rebuilds of the design short
export OBJCACHE ?= $(shell command -v ccache)

VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps -j $(TB_JOBS) --build-jobs $(TB_JOBS)

.PHONY: bench bench-engine bench-slice bench-pairs xcheck

$(TB_BUILD)/kit/%.v: $(KIT_VERILOG)/%.v
	mkdir -p $(dir $@)
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@

$(TB_BUILD)/engine/lns_engine_tb: $(RTL_FILES) $(KIT_RAMS) $(ROOT)/tb/lns_ref_pkg.sv $(ROOT)/tb/lns_engine_tb.sv
	mkdir -p $(TB_BUILD)/engine
	$(VERILATE) $(VERILATOR_FLAGS) --Mdir $(TB_BUILD)/engine/obj --top-module lns_engine_tb -o $@ \
	  $(RTL_FILES) $(KIT_RAMS) $(KIT_CELLS) $(ROOT)/tb/lns_ref_pkg.sv $(ROOT)/tb/lns_engine_tb.sv

$(TB_BUILD)/slice/lns_slice_tb: $(RTL_FILES) $(KIT_RAMS) $(ROOT)/tb/lns_ref_pkg.sv $(ROOT)/tb/lns_slice_tb.sv
	mkdir -p $(TB_BUILD)/slice
	$(VERILATE) $(VERILATOR_FLAGS) --Mdir $(TB_BUILD)/slice/obj --top-module lns_slice_tb -o $@ \
	  $(RTL_FILES) $(KIT_RAMS) $(KIT_CELLS) $(ROOT)/tb/lns_ref_pkg.sv $(ROOT)/tb/lns_slice_tb.sv

# every run, each with its log; a run passes when its last line is BENCH PASS
bench-engine: $(TB_BUILD)/engine/lns_engine_tb
	@failed=0; total=0; for run in $(ENGINE_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=$(TB_BUILD)/engine/$$(echo $$run | tr -d '+' | tr '=,' '-_').log; \
	  begin=$$(date +%s.%N); \
	  $< $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(awk -v a=$$begin -v b=$$(date +%s.%N) 'BEGIN { printf "%.2f", b - a }'); \
	  total=$$(awk -v a=$$total -v b=$$seconds 'BEGIN { printf "%.2f", a + b }'); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); grep '^FIGURE\|^CASE' $$log; \
	  if [ "$$last" = "BENCH PASS" ]; then echo "PASS engine $$args ($$seconds s)"; else echo "FAIL engine $$args ($$seconds s, $$log)"; failed=1; fi; \
	done; echo "engine runs took $$total s together"; exit $$failed

bench-slice: $(TB_BUILD)/slice/lns_slice_tb
	@failed=0; total=0; for run in $(SLICE_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=$(TB_BUILD)/slice/$$(echo $$run | tr -d '+' | tr '=,' '-_').log; \
	  begin=$$(date +%s.%N); \
	  $< $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(awk -v a=$$begin -v b=$$(date +%s.%N) 'BEGIN { printf "%.2f", b - a }'); \
	  total=$$(awk -v a=$$total -v b=$$seconds 'BEGIN { printf "%.2f", a + b }'); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); grep '^FIGURE\|^CASE' $$log; \
	  if [ "$$last" = "BENCH PASS" ]; then echo "PASS slice $$args ($$seconds s)"; else echo "FAIL slice $$args ($$seconds s, $$log)"; failed=1; fi; \
	done; echo "slice runs took $$total s together"; exit $$failed

bench:
	@status=0; $(MAKE) -f $(ROOT)/tb/tb.mk bench-engine || status=1; \
	$(MAKE) -f $(ROOT)/tb/tb.mk bench-slice || status=1; exit $$status

# Two held sessions of one slice, pool_load cases E and F. They stand apart
# from the sign-off runs, whose time they would more than double, and fail
# on the current RTL as listed in signoff/pending.
PAIR_SEED ?= 1
bench-pairs: $(TB_BUILD)/engine/lns_engine_tb
	@log=$(TB_BUILD)/engine/test-pool_pair.log; \
	$< +test=pool_pair +seed=$(PAIR_SEED) +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	grep '^CASE' $$log; last=$$(grep -v '^- ' $$log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ]; then echo "PASS engine +test=pool_pair"; else echo "FAIL engine +test=pool_pair ($$log)"; exit 1; fi

# Four-state run in the simulator, memories and flops starting unknown. A
# failed run shows its first reports as well as its last lines.
xcheck: $(KIT_RAMS)
	mkdir -p $(TB_BUILD)/xcheck
	@cd $(TB_BUILD)/xcheck && begin=$$(date +%s.%N); \
	  $(call simulate_rtl,lns_xcheck_tb,1) \
	  $(RTL_FILES) $(KIT_RAMS) $(KIT_CELLS) $(ROOT)/tb/lns_xcheck_tb.sv > xcheck.log 2>&1; \
	  status=$$?; seconds=$$(awk -v a=$$begin -v b=$$(date +%s.%N) 'BEGIN { printf "%.2f", b - a }'); \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 xcheck.log)" = "XCHECK PASS" ]; then \
	    tail -n 3 xcheck.log; echo "PASS xcheck ($$seconds s)"; \
	  else \
	    grep '^XCHECK:' xcheck.log | head -n 20; tail -n 3 xcheck.log; \
	    echo "FAIL xcheck ($$seconds s, exit $$status, $(TB_BUILD)/xcheck/xcheck.log)"; exit 1; \
	  fi
