# Slice testbench in Verilator and Poppy

BENCH_SLICE_OUT := $(BUILD)/bench_slice
BENCH_SLICE_THREADS ?= 2

# Packages first, then the macro models, then the RTL and the bench
BENCH_SLICE_RTL ?= $(sort $(filter %_pkg.sv,$(wildcard rtl/slice/*.sv))) \
                   $(sort $(filter-out %_pkg.sv,$(wildcard rtl/slice/*.sv)))
BENCH_SLICE_FILES := rtl/common/dir_pkg.sv \
                     models/dir_mem_fault_pkg.sv \
                     models/fakeram7_128x64.sv \
                     rtl/common/dir_sram_128x64.sv \
                     $(BENCH_SLICE_RTL) \
                     tb/common/dir_ref_pkg.sv \
                     tb/slice/slice_tb_pkg.sv \
                     tb/slice/dir_slice_tb.sv

# One line per run: its plusargs
BENCH_SLICE_RUNS := test=random+seed=1 \
                    test=random+seed=2 \
                    test=backpressure+seed=3 \
                    test=backpressure+seed=4 \
                    test=ecc+seed=5 \
                    test=directed+seed=6 \
                    test=stream+seed=7 \
                    test=reset+seed=8 \
                    test=reset_random_start+seed=9+verilator+rand+reset+2 \
                    test=throughput+seed=10 \
                    test=ways+seed=11 \
                    test=peak+seed=12
BENCH_SLICE_PERIOD := +period_ns=1.0

BENCH_SLICE_BINARY := $(BENCH_SLICE_OUT)/verilator/Vdir_slice_tb

.PHONY: bench-slice bench-slice-verilator bench-slice-poppy

bench-slice: bench-slice-verilator

$(BENCH_SLICE_BINARY): $(BENCH_SLICE_FILES)
	@mkdir -p $(BENCH_SLICE_OUT)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --quiet-stats \
	  --timescale 1ns/1ps --top-module dir_slice_tb -j $(BENCH_SLICE_THREADS) \
	  -Mdir $(BENCH_SLICE_OUT)/verilator $(BENCH_SLICE_FILES) > $(BENCH_SLICE_OUT)/verilator/build.log 2>&1 \
	  || { tail -40 $(BENCH_SLICE_OUT)/verilator/build.log; exit 1; }

# Every run, each logged; fails if any run does not end in BENCH PASS
bench-slice-verilator: $(BENCH_SLICE_BINARY)
	@fail=0; total_start=$$(date +%s%N); \
	for run in $(BENCH_SLICE_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/+/ +/g'); \
	  log=$(BENCH_SLICE_OUT)/verilator/$$(echo $$run | tr '+=' '_-').log; \
	  start=$$(date +%s%N); \
	  $(BENCH_SLICE_BINARY) $$args $(BENCH_SLICE_PERIOD) > $$log 2>&1; \
	  verdict=$$(grep -v '^- ' $$log | tail -1); \
	  echo "$$run $$start $$(date +%s%N) $$verdict" | awk '{ printf "%-55s %6.2f s  ", $$1, ($$3 - $$2) / 1e9; for (i = 4; i <= NF; i++) printf "%s ", $$i; print "" }'; \
	  grep '^FIGURE' $$log || true; \
	  case "$$verdict" in "BENCH PASS") ;; *) fail=1 ;; esac; \
	done; \
	echo "$$total_start $$(date +%s%N)" | awk '{ printf "all runs %6.2f s\n", ($$2 - $$1) / 1e9 }'; \
	exit $$fail

# The same runs in Poppy, one compile per run
bench-slice-poppy:
	@mkdir -p $(BENCH_SLICE_OUT)/poppy
	@fail=0; \
	for run in $(BENCH_SLICE_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/+/ +/g; s/ +verilator+rand+reset+2//'); \
	  extra=""; case "$$run" in *rand+reset*) extra="--two-state=random:1 --two-state-module dir_slice";; esac; \
	  log=$(BENCH_SLICE_OUT)/poppy/$$(echo $$run | tr '+=' '_-').log; \
	  poppy sim --threads $(BENCH_SLICE_THREADS) --timescale 1ns/1ps --top dir_slice_tb $$extra \
	    $(BENCH_SLICE_FILES) $$args $(BENCH_SLICE_PERIOD) > $$log 2>&1; \
	  verdict=$$(grep 'BENCH' $$log | tail -1); \
	  printf '%-60s %s\n' "$$run" "$$verdict"; \
	  case "$$verdict" in "BENCH PASS") ;; *) fail=1 ;; esac; \
	done; \
	exit $$fail
