# Scan shift simulation of the routed netlists in poppy

.PHONY: check-scan check-scan-slice check-scan-top check-scan-fails

SCAN_DIR := $(BUILD)/scan_check
SCAN_THREADS ?= 2
SCAN_SLICE_NETLIST ?= $(BUILD)/dir_slice/8_final.v
SCAN_TOP_NETLIST ?= $(BUILD)/dir_top/8_final.v
SCAN_KIT_CELLS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
SCAN_BENCH := tb/checks/scan_shift_tb.sv
SCAN_BROKEN_FLOP ?= 1000

# Trace the chains and write the simulation copies: $(1) folder, $(2) top module, $(3) netlists, leaves first
define scan_trace
	@mkdir -p $(1)
	@python3 scripts/scan_chains.py --top $(2) --chains $(1)/chains.txt --storage-wrappers $(1)/storage_cells.v \
	  --cell-models $(SCAN_KIT_CELLS) $(foreach netlist,$(3),--netlist $(netlist) \
	  --simulation-copy $(1)/$(subst /,_,$(netlist))) > $(1)/trace.log 2>&1; \
	  status=$$?; cat $(1)/trace.log; exit $$status
endef

# Shift through every chain: $(1) folder, $(2) traced folder, $(3) chain table, $(4) netlists,
# $(5) macro models, $(6) options
define scan_simulate
	@mkdir -p $(1)
	@printf '%s\n' $(SCAN_KIT_CELLS) models/dir_mem_fault_pkg.sv $(5) $(2)/storage_cells.v \
	  $(foreach netlist,$(4),$(2)/$(subst /,_,$(netlist))) $(SCAN_BENCH) > $(1)/files.f
	@echo "scan shift: simulating $(4) against $(3)"
	@poppy sim -f $(1)/files.f --top scan_shift_tb $(6) --threads 1 --build-threads $(SCAN_THREADS) -nospecify \
	  --cache $(1)/cache +chains=$(3) > $(1)/shift.log 2>&1; \
	  status=$$?; grep -E '^(scan shift|SCAN)' $(1)/shift.log; \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(1)/shift.log)" != "SCAN PASS" ]; then \
	    grep -m 10 -iE 'error' $(1)/shift.log; echo "scan shift: FAIL, see $(1)/shift.log"; exit 1; fi
endef

check-scan: check-scan-slice check-scan-top

# The routed netlists are read as they stand: naming them as prerequisites would let make rerun the layout
check-scan-slice:
	@test -f $(SCAN_SLICE_NETLIST) || { echo "scan check: FAIL, no netlist $(SCAN_SLICE_NETLIST)"; exit 1; }
	$(call scan_trace,$(SCAN_DIR)/slice,dir_slice,$(SCAN_SLICE_NETLIST))
	$(call scan_simulate,$(SCAN_DIR)/slice,$(SCAN_DIR)/slice,$(SCAN_DIR)/slice/chains.txt,$(SCAN_SLICE_NETLIST), \
	  models/fakeram7_128x64.sv,)

# The top links the slices' own routed netlist, so chains 4 to 19 pass through their flops
check-scan-top:
	@test -f $(SCAN_SLICE_NETLIST) || { echo "scan check: FAIL, no netlist $(SCAN_SLICE_NETLIST)"; exit 1; }
	@test -f $(SCAN_TOP_NETLIST) || { echo "scan check: FAIL, no netlist $(SCAN_TOP_NETLIST)"; exit 1; }
	$(call scan_trace,$(SCAN_DIR)/top,dir_top,$(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST))
	$(call scan_simulate,$(SCAN_DIR)/top,$(SCAN_DIR)/top,$(SCAN_DIR)/top/chains.txt,$(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST), \
	  models/fakeram7_128x64.sv models/fakeregfile_128x64.sv,-D SCAN_TOP)

# Tie one scan flop's input low in a copy of the slice. The trace must fail on it, and so must
# the shift against the good slice's chain table.
check-scan-fails: check-scan-slice
	@mkdir -p $(SCAN_DIR)/broken
	@python3 tests/cases/scan/tie_scan_input.py $(SCAN_SLICE_NETLIST) $(SCAN_DIR)/broken/dir_slice.v $(SCAN_BROKEN_FLOP)
	@if $(MAKE) --no-print-directory scan-broken-trace; then \
	  echo "scan check: the trace passed a broken chain"; exit 1; fi
	@grep -E 'FAIL' $(SCAN_DIR)/broken/trace.log
	@echo "scan check: the trace failed the broken slice, as it should"
	@if $(MAKE) --no-print-directory scan-broken-shift; then \
	  echo "scan check: the shift passed a broken chain"; exit 1; fi
	@echo "scan check: the shift failed the broken slice, as it should"

.PHONY: scan-broken-trace scan-broken-shift
scan-broken-trace:
	$(call scan_trace,$(SCAN_DIR)/broken,dir_slice,$(SCAN_DIR)/broken/dir_slice.v)

scan-broken-shift:
	$(call scan_simulate,$(SCAN_DIR)/broken/shift,$(SCAN_DIR)/broken,$(SCAN_DIR)/slice/chains.txt, \
	  $(SCAN_DIR)/broken/dir_slice.v, \
	  models/fakeram7_128x64.sv,)
