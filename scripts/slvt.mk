# SLVT share of the routed and ECO netlists of each level, at most the specification's 28%

.PHONY: slvt-final slvt-eco slvt-fails

SLVT_DIR := $(BUILD)/slvt
SLVT_FINAL := $(BUILD)/dir_slice/8_final.v:dir_slice $(BUILD)/dir_top/8_final.v:dir_top
SLVT_ECO := $(BUILD)/eco_slice/9_eco.v:dir_slice $(BUILD)/eco_top/9_eco.v:dir_top

# Judge each netlist:top pair; a missing netlist fails
define judge_slvt
	@failed=0; \
	for entry in $(1); do \
	  netlist=$${entry%%:*}; top=$${entry##*:}; \
	  if [ ! -f $$netlist ]; then echo "$(2): FAIL, no $$netlist"; failed=1; continue; fi; \
	  python3 scripts/slvt_share.py --top $$top $$netlist || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "$(2): FAIL"; exit 1; fi; \
	echo "$(2): PASS"
endef

slvt-final:
	$(call judge_slvt,$(SLVT_FINAL),slvt-final)

slvt-eco:
	$(call judge_slvt,$(SLVT_ECO),slvt-eco)

# The share must fail a netlist over the limit, also when fill and tap cells would dilute it
SLVT_CASES := tests/cases/slvt_over.v:slvt_over tests/cases/slvt_filled.v:slvt_filled

slvt-fails:
	@mkdir -p $(SLVT_DIR)
	@for entry in $(SLVT_CASES); do \
	  case=$${entry%%:*}; top=$${entry##*:}; log=$(SLVT_DIR)/$$top.log; \
	  if python3 scripts/slvt_share.py --top $$top $$case > $$log 2>&1; then \
	    cat $$log; echo "slvt-fails: $$case passed, so the check is broken"; exit 1; fi; \
	  grep -q "^slvt_share: FAIL, $$top has" $$log || \
	    { cat $$log; echo "slvt-fails: $$case failed without its verdict"; exit 1; }; \
	  echo "slvt-fails: $$case failed, as it must: $$(grep -m 1 '^slvt_share: FAIL' $$log)"; \
	done
