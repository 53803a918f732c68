# Flat timing across the top and its slices

.PHONY: flat-timing flat-timing-fails flat-timing-scan-enable flat-timing-scan-enable-fails

FLAT_DIR := $(BUILD)/flat_timing
FLAT_MODES := slices_on slices_off scan_shift
FLAT_THREADS := 4
FLAT_TOP_BUILD := $(BUILD)/dir_top
FLAT_SLICE_BUILD := $(BUILD)/dir_slice
FLAT_INPUTS := $(FLAT_TOP_BUILD)/8_final.v $(FLAT_TOP_BUILD)/8_final.spef $(FLAT_SLICE_BUILD)/8_final.v \
  $(FLAT_SLICE_BUILD)/8_final.spef
FLAT_CASES := tests/cases/flat_timing

# The top's hand-off constraints of each mode at SS and FF, with sign-off's port budgets as numbers
FLAT_SDC = $(HANDOFF)/dir_top_$(1)_$(2).sdc
FLAT_SDC_FILES = $(foreach mode,$(FLAT_MODES),$(call FLAT_SDC,$(mode),SS) $(call FLAT_SDC,$(mode),FF))

# One session a mode and corner, with its own thread count in place of the layout's
# (optional third argument: the folder of its reports and logs)
flat_exec = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(call FLAT_SDC,$(1),$(2)) FLAT_TOP_BUILD=$(FLAT_TOP_BUILD) FLAT_SLICE_BUILD=$(FLAT_SLICE_BUILD) \
  FLAT_OUT=$(or $(3),$(FLAT_DIR)) TIMING_HOOK=$(PNR_TIMING_HOOK) $(PNR_TIMER) $(PNR) -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl \
  > $(or $(3),$(FLAT_DIR))/logs/$(1)_$(2).log 2>&1

# Run the modes of one corner in turn, leaving a status file for each session
define flat_lane
for mode in $(FLAT_MODES); do \
  rm -f $(FLAT_DIR)/$${mode}_$(1).rpt $(FLAT_DIR)/$${mode}_$(1)_paths.rpt $(FLAT_DIR)/$${mode}_$(1)_unannotated.rpt; \
  echo "flat timing: $$mode at $(1) started"; \
  $(call flat_exec,$${mode},$(1)); status=$$?; \
  echo $$status > $(FLAT_DIR)/logs/$${mode}_$(1).status; \
  echo "flat timing: $$mode at $(1) ended with status $$status, $$(tail -n 1 $(FLAT_DIR)/logs/$${mode}_$(1).log)"; \
done
endef

# The final netlists, parasitics and hand-off constraints are read as they stand: naming them as
# prerequisites would let make rerun the layout or sign-off. The slow and fast sessions run side by
# side, two at a time.
flat-timing:
	@for file in $(FLAT_SDC_FILES); do \
	  test -f $$file || { echo "flat timing: FAIL, no $$file (make handoff-sdc writes it after sign-off)"; exit 1; }; \
	done
	@for file in $(FLAT_INPUTS); do \
	  test -f $$file || { echo "flat timing: FAIL, no $$file"; exit 1; }; \
	done
	@mkdir -p $(FLAT_DIR)/logs
	@rm -f $(FLAT_DIR)/logs/*.status $(FLAT_DIR)/summary.tsv
	@{ $(call flat_lane,SS); } & { $(call flat_lane,FF); } & wait
	@python3 scripts/flat_timing.py --reports $(FLAT_DIR) --logs $(FLAT_DIR)/logs --modes $(FLAT_MODES) \
	  --top-figures $(FLAT_TOP_BUILD)/reports/final_figures.txt \
	  --slice-figures $(FLAT_SLICE_BUILD)/reports/final_figures.txt --summary $(FLAT_DIR)/summary.tsv
	@for mode in $(FLAT_MODES); do for corner in SS FF; do \
	  test "$$(cat $(FLAT_DIR)/logs/$${mode}_$$corner.status 2>/dev/null)" = 0 || \
	    { echo "flat timing: FAIL, the $$mode session at $$corner did not end cleanly"; exit 1; }; \
	done; done

# The good report set must pass, and each bad one must fail with the fault named in its folder
FLAT_BAD_CASES := negative_slack missing_annotation unannotated_loaded missing_report unparsed_slack
flat-timing-fails:
	@mkdir -p $(FLAT_DIR)/cases
	@python3 scripts/flat_timing.py --reports $(FLAT_CASES)/good --modes slices_on \
	  --top-figures $(FLAT_CASES)/top_figures.txt --slice-figures $(FLAT_CASES)/slice_figures.txt \
	  --summary $(FLAT_DIR)/cases/good.tsv > $(FLAT_DIR)/cases/good.log 2>&1 || \
	  { cat $(FLAT_DIR)/cases/good.log; echo "flat timing: the good case failed, so the check is broken"; exit 1; }
	@echo "flat timing: good case passed"
	@for case in $(FLAT_BAD_CASES); do \
	  if python3 scripts/flat_timing.py --reports $(FLAT_CASES)/$$case --modes slices_on \
	    --top-figures $(FLAT_CASES)/top_figures.txt --slice-figures $(FLAT_CASES)/slice_figures.txt \
	    --summary $(FLAT_DIR)/cases/$$case.tsv > $(FLAT_DIR)/cases/$$case.log 2>&1; then \
	    cat $(FLAT_DIR)/cases/$$case.log; echo "flat timing: $$case passed, so the check is broken"; exit 1; fi; \
	  grep -E '^flat timing: (FAIL|fault)' $(FLAT_DIR)/cases/$$case.log | head -n 3; \
	  grep -q '^flat timing: FAIL' $(FLAT_DIR)/cases/$$case.log && \
	    grep -qF -f $(FLAT_CASES)/$$case/expected_fault $(FLAT_DIR)/cases/$$case.log || \
	    { echo "flat timing: $$case failed without its own fault"; exit 1; }; \
	  echo "flat timing: $$case failed, as it must"; \
	done
	@rm -rf $(FLAT_DIR)/cases/no_package
	@if $(MAKE) --no-print-directory flat-timing HANDOFF=$(FLAT_DIR)/cases/no_package > $(FLAT_DIR)/cases/no_package.log 2>&1; then \
	  cat $(FLAT_DIR)/cases/no_package.log; echo "flat timing: no_package passed, so the check is broken"; exit 1; fi
	@grep -q '^flat timing: FAIL, no $(FLAT_DIR)/cases/no_package/dir_top_slices_on_SS.sdc' $(FLAT_DIR)/cases/no_package.log || \
	  { cat $(FLAT_DIR)/cases/no_package.log; echo "flat timing: no_package failed without its own fault"; exit 1; }
	@echo "flat timing: no_package (no hand-off constraints) failed, as it must"

# scan_en timed as data in the scan shift mode: the top's hand-off constraints of that mode at SS
# and FF with scan_en's case analysis lifted, so that the tester's 2,000 ps budget outside reaches
# every scan enable and clock gate test enable of both levels (design review row CR-6). Every
# other path of that view is judged too. Not a step of make signoff: sign-off's modes hold scan_en.
FLAT_SCAN_ENABLE_DIR := $(FLAT_DIR)/scan_enable
FLAT_SCAN_ENABLE_CORNERS := SS FF
FREE_PORT_TIMING := python3 scripts/free_port_timing.py --mode scan_shift --ports scan_en

flat-timing-scan-enable:
	@for file in $(foreach corner,$(FLAT_SCAN_ENABLE_CORNERS),$(call FLAT_SDC,scan_shift,$(corner))) $(FLAT_INPUTS); do \
	  test -f $$file || { echo "flat timing: FAIL, no $$file"; exit 1; }; \
	done
	@mkdir -p $(FLAT_SCAN_ENABLE_DIR)/logs
	@rm -f $(FLAT_SCAN_ENABLE_DIR)/*.rpt
	@for corner in $(FLAT_SCAN_ENABLE_CORNERS); do \
	  { echo "flat timing: scan_shift at $$corner with scan_en free started"; \
	    FLAT_FREE=scan_en $(call flat_exec,scan_shift,$$corner,$(FLAT_SCAN_ENABLE_DIR)); \
	    echo "flat timing: scan_shift at $$corner ended with status $$?, $$(tail -n 1 $(FLAT_SCAN_ENABLE_DIR)/logs/scan_shift_$$corner.log)"; } & \
	done; wait
	@$(FREE_PORT_TIMING) --reports $(FLAT_SCAN_ENABLE_DIR) --corners $(FLAT_SCAN_ENABLE_CORNERS) \
	  --table $(FLAT_SCAN_ENABLE_DIR)/summary.txt

# The verdict must pass a good report set and fail each bad one with its fault
FREE_PORT_CASES := tests/cases/free_port_timing
FREE_PORT_BAD_CASES := negative_slack no_paths missing_report unparsed_line unannotated_loaded

flat-timing-scan-enable-fails:
	@mkdir -p $(FLAT_DIR)/cases
	@$(FREE_PORT_TIMING) --reports $(FREE_PORT_CASES)/good --corners SS FF > $(FLAT_DIR)/cases/free_good.log 2>&1 || \
	  { cat $(FLAT_DIR)/cases/free_good.log; echo "free port timing: the good case failed, so the check is broken"; exit 1; }
	@echo "free port timing: good case passed"
	@for case in $(FREE_PORT_BAD_CASES); do \
	  if $(FREE_PORT_TIMING) --reports $(FREE_PORT_CASES)/$$case --corners SS FF > $(FLAT_DIR)/cases/free_$$case.log 2>&1; then \
	    cat $(FLAT_DIR)/cases/free_$$case.log; echo "free port timing: $$case passed, so the check is broken"; exit 1; fi; \
	  grep -q '^free port timing: FAIL' $(FLAT_DIR)/cases/free_$$case.log && \
	    grep -qF -f $(FREE_PORT_CASES)/$$case/expected_fault $(FLAT_DIR)/cases/free_$$case.log || \
	    { cat $(FLAT_DIR)/cases/free_$$case.log; echo "free port timing: $$case failed without its own fault"; exit 1; }; \
	  echo "free port timing: $$case failed, as it must: $$(grep -m 1 'fault:' $(FLAT_DIR)/cases/free_$$case.log)"; \
	done
