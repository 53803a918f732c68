# Flow timing against sign-off's, endpoint by endpoint, after a sign-off run of each level

.PHONY: timing-correlation timing-correlation-fails

CORRELATION_DIR := $(BUILD)/correlation
CORRELATION_CASES := over_tolerance missing_endpoint other_worst_path unreadable_line no_hold_in_signoff output_port_apart

# Compare one level: $(1) level, $(2) the flow's table, $(3) sign-off's timing folder of the mode
correlate = python3 scripts/timing_correlation.py --flow $(2) --setup $(3)/SS/sta.tsv --hold $(3)/FF/sta.tsv

timing-correlation: $(BUILD)/dir_slice/reports/final_endpoints.tsv $(BUILD)/dir_top/reports/final_endpoints.tsv
	@mkdir -p $(CORRELATION_DIR)
	@failed=0; for level in dir_slice dir_top; do \
	  echo "timing correlation of $$level"; \
	  $(call correlate,$$level,$(BUILD)/$$level/reports/final_endpoints.tsv,$(BUILD)/signoff/$$level/timing/slices_on) \
	    --out $(CORRELATION_DIR)/$$level.txt || failed=1; \
	done; exit $$failed

timing-correlation-fails:
	@rm -rf $(CORRELATION_DIR)/cases && mkdir -p $(CORRELATION_DIR)/cases
	@python3 tests/cases/timing_correlation/make_cases.py $(CORRELATION_DIR)/cases
	@$(call correlate,,$(CORRELATION_DIR)/cases/good/flow.tsv,$(CORRELATION_DIR)/cases/good) \
	  > $(CORRELATION_DIR)/cases/good.log || { cat $(CORRELATION_DIR)/cases/good.log; echo "timing-correlation-fails: the good case failed"; exit 1; }
	@for case in $(CORRELATION_CASES); do \
	  folder=$(CORRELATION_DIR)/cases/$$case; \
	  if $(call correlate,,$$folder/flow.tsv,$$folder) > $$folder.log 2>&1; then \
	    cat $$folder.log; echo "timing-correlation-fails: $$case passed, so the check is broken"; exit 1; fi; \
	  if grep -q Traceback $$folder.log || ! grep -q '^timing correlation: FAIL' $$folder.log; then \
	    cat $$folder.log; echo "timing-correlation-fails: $$case failed without its verdict"; exit 1; fi; \
	  echo "timing-correlation-fails: $$case failed, as it must: $$(tail -n 1 $$folder.log)"; \
	done
