# Clamp and reset checks: four-state simulations and the clamp structure of the top's netlist

.PHONY: checks check-clamps-sim check-clamps-sim-fails check-clamps-sim-scan-open check-reset-known \
  check-reset-known-fails check-reset-known-input-unknown check-clamp-structure check-clamp-structure-fails

CHECKS_DIR := $(BUILD)/checks
CHECKS_THREADS ?= 2
CHECKS_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_AND2 := $(CHECKS_KIT_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

# The fault package comes before the macro models that use it
CHECKS_TOP_RTL := models/dir_mem_fault_pkg.sv rtl/common/dir_pkg.sv \
  $(filter-out rtl/common/dir_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) $(sort $(wildcard rtl/top/*.sv)) \
  models/fakeregfile_128x64.sv
CHECKS_SLICE_RTL := $(sort $(filter %_pkg.sv,$(wildcard rtl/slice/*.sv))) \
  $(sort $(filter-out %_pkg.sv,$(wildcard rtl/slice/*.sv))) models/fakeram7_128x64.sv

# The clamp simulation puts a slice with unknown outputs in place of the real one
CHECKS_CLAMP_FILES := $(CHECKS_AND2) $(CHECKS_TOP_RTL) tb/checks/dir_slice_unknown.sv \
  tb/checks/dir_check_harness.sv tb/checks/dir_clamp_check_tb.sv
CHECKS_RESET_FILES := $(CHECKS_AND2) $(CHECKS_TOP_RTL) $(CHECKS_SLICE_RTL) \
  tb/checks/dir_check_harness.sv tb/checks/dir_reset_check_tb.sv

CHECKS_POPPY := poppy sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) --timescale 1ns/1ps -nospecify

# Run a bench: name, top, files, plusargs. Passes only on exit 0 with CHECK PASS as its last verdict.
define checks_sim
	@mkdir -p $(CHECKS_DIR)
	@echo "checks: $(1) running, log $(CHECKS_DIR)/$(1).log"
	@$(CHECKS_POPPY) --top $(2) $(3) $(4) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
	grep -E '^(clamp check|reset check|harness: .*UNKNOWN|CHECK)' $(CHECKS_DIR)/$(1).log | head -n 40; \
	echo "checks: $(1) $$(grep -c '^ERROR' $(CHECKS_DIR)/$(1).log) simulator errors (assertions included)"; \
	verdict=$$(grep -E '^CHECK (PASS|FAIL)' $(CHECKS_DIR)/$(1).log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$verdict" = "CHECK PASS" ]; then echo "checks: $(1) PASS"; \
	else echo "checks: $(1) FAIL (exit $$status, verdict '$$verdict')"; exit 1; fi
endef

# Expect a bench to fail on its bad input: by its own verdict with an unknown output named, not by a crash
define checks_expect_failure
	@if $(MAKE) --no-print-directory $(1); then \
	  echo "checks: $(1) passed on its bad input, so the check is broken"; exit 1; \
	elif grep -q '^CHECK FAIL' $(CHECKS_DIR)/$(2).log && grep -q 'UNKNOWN' $(CHECKS_DIR)/$(2).log; then \
	  echo "checks: $(1) failed on its bad input, as it must"; \
	else echo "checks: $(1) failed without its verdict, see $(CHECKS_DIR)/$(2).log"; exit 1; fi
endef

check-clamps-sim:
	$(call checks_sim,clamps_sim,dir_clamp_check_tb,$(CHECKS_CLAMP_FILES),)

# Scan mode forces every clamp open, so the unknown slice outputs must reach the block's outputs
check-clamps-sim-scan-open:
	$(call checks_sim,clamps_sim_scan_open,dir_clamp_check_tb,$(CHECKS_CLAMP_FILES),+scan_mode=1)

check-clamps-sim-fails:
	$(call checks_expect_failure,check-clamps-sim-scan-open,clamps_sim_scan_open)

check-reset-known:
	$(call checks_sim,reset_known,dir_reset_check_tb,$(CHECKS_RESET_FILES),)

# The bench with one head input left unknown
check-reset-known-input-unknown:
	$(call checks_sim,reset_known_input_unknown,dir_reset_check_input_unknown,\
	  $(CHECKS_RESET_FILES) tests/cases/checks/reset_check_input_unknown.sv,)

check-reset-known-fails:
	$(call checks_expect_failure,check-reset-known-input-unknown,reset_known_input_unknown)

# The synthesized top always, the routed one once the layout has written it
CHECKS_SYNTH_NETLIST := $(BUILD)/synth/dir_top/dir_top.v
CHECKS_FINAL_NETLIST := $(BUILD)/dir_top/8_final.v
CHECKS_STRUCTURE := python3 scripts/check_clamps.py --cells $(sort $(wildcard $(CHECKS_KIT_CELLS)/asap7sc7p5t_*.v)) \
  models/fakeregfile_128x64.sv models/fakeram7_128x64.sv

check-clamp-structure: | $(CHECKS_SYNTH_NETLIST)
	@echo "checks: clamp structure of $(CHECKS_SYNTH_NETLIST) $(wildcard $(CHECKS_FINAL_NETLIST))"
	@$(CHECKS_STRUCTURE) --slice-source rtl/slice/dir_slice.sv --netlist $(CHECKS_SYNTH_NETLIST) \
	  $(addprefix --netlist ,$(wildcard $(CHECKS_FINAL_NETLIST)))

# A small netlist passes, and each of its faulty copies must fail
CHECKS_STRUCTURE_CASES := clamp_bypass clamp_wrong_group clamp_wrong_enable

check-clamp-structure-fails:
	@$(CHECKS_STRUCTURE) --slice-source tests/cases/checks/clamp_slice_ports.sv \
	  --netlist tests/cases/checks/clamp_good.v
	@mkdir -p $(CHECKS_DIR)
	@for case in $(CHECKS_STRUCTURE_CASES); do \
	  if $(CHECKS_STRUCTURE) --slice-source tests/cases/checks/clamp_slice_ports.sv \
	    --netlist tests/cases/checks/$$case.v > $(CHECKS_DIR)/$$case.log 2>&1; then \
	    cat $(CHECKS_DIR)/$$case.log; echo "checks: $$case passed, so the structure check is broken"; exit 1; fi; \
	  cat $(CHECKS_DIR)/$$case.log; \
	  if grep -q ': FAIL ([1-9][0-9]* faults)' $(CHECKS_DIR)/$$case.log; then echo "checks: $$case failed, as it must"; \
	  else echo "checks: $$case failed without finding a fault"; exit 1; fi; \
	done

# Every check on the design, then every check on its bad input
checks:
	@$(MAKE) --no-print-directory check-clamps-sim check-reset-known check-clamp-structure \
	  check-clamps-sim-fails check-reset-known-fails check-clamp-structure-fails
	@echo "checks: all passed, and each failed on its bad input"
