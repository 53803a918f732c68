# Spare cells of the routed layouts

.PHONY: spares-slice spares-top spares-fails spares-checks-fails spare-maps

SPARE_KIT_LEFS := $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
SPARE_CASES_DIR := $(BUILD)/spare_cases

# Report one level's spares from its routed DEF: $(1) level folder, $(2) LEFs of its macros and blocks
define spare_report
	@for file in $(1)/8_final.def $(1)/8_final.v $(1)/reports/spares_inserted.txt $(2); do \
	  test -f $$file || { echo "spare_report: FAIL, no $$file"; exit 1; }; done
	@python3 scripts/spare_report.py --def $(1)/8_final.def --lef $(SPARE_KIT_LEFS) $(2) \
	  --inserted $(1)/reports/spares_inserted.txt --netlist $(1)/8_final.v --report $(1)/reports/spares.txt
endef

# The layouts are read as they stand: naming them as prerequisites would let make rerun the layout
spares-slice:
	$(call spare_report,$(BUILD)/dir_slice,$(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef)

spares-top:
	$(call spare_report,$(BUILD)/dir_top,$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	  $(BUILD)/dir_slice/views/dir_slice.lef)

# Write the cases, see the report pass the good one, and see it refuse each bad one with its own verdict
spares-fails:
	@rm -rf $(SPARE_CASES_DIR)
	@python3 tests/cases/spares/make_cases.py $(SPARE_CASES_DIR)
	@for def in $(SPARE_CASES_DIR)/*.def; do \
	  case=$${def%.def}; name=$$(basename $$case); verdict=$$(cat $$case.verdict); \
	  python3 scripts/spare_report.py --def $$def --lef $(SPARE_KIT_LEFS) --inserted $$case.inserted \
	    > $$case.log 2>&1; status=$$?; \
	  if [ $$name = good ]; then \
	    if [ $$status -ne 0 ]; then cat $$case.log; echo "spares-fails: the good case failed"; exit 1; fi; \
	    echo "spares-fails: good passed, as it must"; continue; fi; \
	  if [ $$status -eq 0 ]; then cat $$case.log; echo "spares-fails: $$name passed, so the report is broken"; exit 1; fi; \
	  if grep -q Traceback $$case.log || ! grep -qF "$$verdict" $$case.log; then \
	    cat $$case.log; echo "spares-fails: $$name failed without its verdict '$$verdict'"; exit 1; fi; \
	  echo "spares-fails: $$name refused, as it must: $$(grep -m 1 -F "$$verdict" $$case.log)"; \
	done

# See the flow's checks refuse a spare flop that is not held: the constraint check one whose clock
# is on another net, the scan trace and the placement check one whose scan enable is on the port
SPARE_CHECK_DIR := $(BUILD)/spare_cases/checks

spares-checks-fails:
	@test -f $(BUILD)/dir_slice/4_place.odb || { echo "spares-checks-fails: FAIL, no $(BUILD)/dir_slice/4_place.odb"; exit 1; }
	@test -f $(BUILD)/dir_slice/8_final.v || { echo "spares-checks-fails: FAIL, no $(BUILD)/dir_slice/8_final.v"; exit 1; }
	@mkdir -p $(SPARE_CHECK_DIR)
	@if SDC_FILES="$(SLICE_SDC)" BLOCK_BUILD=$(BUILD)/dir_slice \
	  $(call pnr_exec,tests/cases/spares/clock_spare_flop.tcl,$(SPARE_CHECK_DIR)/clock_spare_flop.log); then \
	  echo "spares-checks-fails: the constraint check passed a spare flop on a floating clock"; exit 1; fi
	@grep -q 'spare_g000_flop_0/CLK' $(SPARE_CHECK_DIR)/clock_spare_flop.log && grep -E '^Error.*constraints' $(SPARE_CHECK_DIR)/clock_spare_flop.log \
	  || { tail -n 20 $(SPARE_CHECK_DIR)/clock_spare_flop.log; echo "spares-checks-fails: no constraint verdict"; exit 1; }
	@echo "spares-checks-fails: the constraint check refused the spare flop on a floating clock, as it must"
	@python3 tests/cases/spares/free_spare_enable.py $(BUILD)/dir_slice/8_final.v $(SPARE_CHECK_DIR)/dir_slice.v scan_en
	@if python3 scripts/scan_chains.py --top dir_slice --netlist $(SPARE_CHECK_DIR)/dir_slice.v \
	  --chains $(SPARE_CHECK_DIR)/chains.txt > $(SPARE_CHECK_DIR)/scan_trace.log 2>&1; then \
	  echo "spares-checks-fails: the scan trace passed a spare flop on scan_en"; exit 1; fi
	@grep -E 'FAIL.*spare flop' $(SPARE_CHECK_DIR)/scan_trace.log \
	  || { tail -n 10 $(SPARE_CHECK_DIR)/scan_trace.log; echo "spares-checks-fails: no scan verdict"; exit 1; }
	@echo "spares-checks-fails: the scan trace refused the spare flop on scan_en, as it must"
	@CASE_DB=$(SPARE_CHECK_DIR)/loose.odb BLOCK_BUILD=$(BUILD)/dir_slice \
	  $(call pnr_run,tests/cases/spares/loose_spare_flop.tcl,$(SPARE_CHECK_DIR)/loose_spare_flop.log)
	@if $(call CHECK_FLOORPLAN,placed,$(SPARE_CHECK_DIR)/loose.odb,flow/dir_slice/settings.tcl,$(SPARE_CHECK_DIR)/check_loose.log); then \
	  echo "spares-checks-fails: the placement check passed a spare flop on scan_en"; exit 1; fi
	@grep -E '^FAIL spare flops' $(SPARE_CHECK_DIR)/check_loose.log \
	  || { grep -E '^FAIL' $(SPARE_CHECK_DIR)/check_loose.log; echo "spares-checks-fails: no placement verdict"; exit 1; }
	@echo "spares-checks-fails: the placement check refused the spare flop on scan_en, as it must"

# Draw the maps of the integration notes from the routed DEFs; doc/spares_slice.png and
# doc/spares_top.png are written by this target alone
spare-maps:
	@for file in $(BUILD)/dir_slice/8_final.def $(BUILD)/dir_top/8_final.def $(BUILD)/dir_slice/views/dir_slice.lef; do \
	  test -f $$file || { echo "spare_map: FAIL, no $$file"; exit 1; }; done
	@python3 scripts/spare_map.py --def $(BUILD)/dir_slice/8_final.def \
	  --lef $(SPARE_KIT_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef \
	  --title "dir_slice: spare groups among the logic, macros in grey" --width 1000 --out doc/spares_slice.png
	@python3 scripts/spare_map.py --def $(BUILD)/dir_top/8_final.def \
	  --lef $(SPARE_KIT_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(BUILD)/dir_slice/views/dir_slice.lef \
	  --title "dir_top: spare groups in the north band, south strip and west block, slices and head buffers in grey" \
	  --width 1800 --out doc/spares_top.png
