# Top testbench rules, in Verilator and in poppy

.PHONY: bench-top bench-top-poppy bench-top-build

BENCH_TOP_THREADS ?= 2
BENCH_TOP_DIR := $(BUILD)/bench_top
BENCH_TOP_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

# Packages first, since every simulator wants them before their users
BENCH_TOP_PACKAGES := models/dir_mem_fault_pkg.sv rtl/common/dir_pkg.sv \
  $(filter-out rtl/common/dir_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv)))
BENCH_TOP_RTL := $(BENCH_TOP_PACKAGES) \
  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv))) \
  models/fakeram7_128x64.sv models/fakeregfile_128x64.sv
BENCH_TOP_FILES := tb/common/dir_ref_pkg.sv tb/top/dir_top_env_pkg.sv tb/top/dir_top_axi_master.sv \
  tb/top/dir_top_tb.sv

# The twelve runs, as the sign-off configuration lists them
BENCH_TOP_RUNS ?= workload random backpressure ecc stride reset_core power_cycle reset_min power_fail \
  power_sequence axi directed
BENCH_TOP_SEED ?= 1

$(BENCH_TOP_DIR)/verilator/Vdir_top_tb: $(BENCH_TOP_RTL) $(BENCH_TOP_FILES) tools/bench_top.mk
	@echo "bench-top: building $(BENCH_TOP_DIR)/verilator"
	@mkdir -p $(BENCH_TOP_DIR)
	@verilator --binary --timing -j $(BENCH_TOP_THREADS) --top-module dir_top_tb -Mdir $(BENCH_TOP_DIR)/verilator \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
	  --x-initial unique --x-assign unique \
	  $(BENCH_TOP_KIT_CELLS) $(BENCH_TOP_RTL) $(BENCH_TOP_FILES) > $(BENCH_TOP_DIR)/build.log 2>&1 \
	  || { grep -E '%Error' $(BENCH_TOP_DIR)/build.log | head -n 30; echo "bench-top: build failed, see $(BENCH_TOP_DIR)/build.log"; exit 1; }

bench-top-build: $(BENCH_TOP_DIR)/verilator/Vdir_top_tb

# Every run from a random start state; a run passes only when its last line is BENCH PASS
bench-top: $(BENCH_TOP_DIR)/verilator/Vdir_top_tb
	@failed=0; start=$$(date +%s.%N); \
	for run in $(BENCH_TOP_RUNS); do \
	  run_start=$$(date +%s.%N); \
	  $< +verilator+rand+reset+2 +verilator+seed+$(BENCH_TOP_SEED) +test=$$run +seed=$(BENCH_TOP_SEED) \
	    +period_ns=1.0 > $(BENCH_TOP_DIR)/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$run_start" | bc); \
	  verdict=$$(grep -v '^- ' $(BENCH_TOP_DIR)/$$run.log | tail -n 1); \
	  grep -E '^FIGURE' $(BENCH_TOP_DIR)/$$run.log; \
	  printf 'bench-top: %-16s %-11s %6.1f s\n' $$run "$$verdict" $$seconds; \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(BENCH_TOP_DIR)/$$run.log; then \
	    failed=$$((failed + 1)); grep -m 5 ERROR $(BENCH_TOP_DIR)/$$run.log; fi; \
	done; \
	printf 'bench-top: all runs %.1f s, %d failed\n' $$(echo "$$(date +%s.%N) - $$start" | bc) $$failed; \
	[ $$failed -eq 0 ]

# The same runs in poppy, which compiles and runs each at once
bench-top-poppy:
	@mkdir -p $(BENCH_TOP_DIR)/poppy
	@printf '%s\n' $(BENCH_TOP_KIT_CELLS) $(BENCH_TOP_RTL) $(BENCH_TOP_FILES) > $(BENCH_TOP_DIR)/poppy/files.f
	@failed=0; \
	for run in $(BENCH_TOP_RUNS); do \
	  poppy sim -f $(BENCH_TOP_DIR)/poppy/files.f --top dir_top_tb --threads $(BENCH_TOP_THREADS) --build-threads $(BENCH_TOP_THREADS) -nospecify \
	    --cache $(BENCH_TOP_DIR)/poppy/cache +test=$$run +seed=$(BENCH_TOP_SEED) +period_ns=1.0 \
	    > $(BENCH_TOP_DIR)/poppy/$$run.log 2>&1; \
	  verdict=$$(grep -v '^- ' $(BENCH_TOP_DIR)/poppy/$$run.log | tail -n 1); \
	  printf 'bench-top-poppy: %-16s %s\n' $$run "$$verdict"; \
	  if [ "$$verdict" != "BENCH PASS" ]; then failed=$$((failed + 1)); fi; \
	done; \
	[ $$failed -eq 0 ]
