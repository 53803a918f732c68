# Metal-only ECO stage

.PHONY: eco-slice eco-top eco-refuses eco-proof-fails

# Copy the frozen RTL and apply the trial's change to the copy
$(ECO_SLICE_DIR)/rtl.patched: $(ECO_SLICE_CASE)/change.diff $(wildcard rtl/*/*.sv)
	$(call eco_patch_rtl,$(ECO_SLICE_DIR),$<)

$(ECO_TOP_DIR)/rtl.patched: $(ECO_TOP_CASE)/change.diff $(wildcard rtl/*/*.sv)
	$(call eco_patch_rtl,$(ECO_TOP_DIR),$<)

define eco_patch_rtl
	@echo "eco: applying $(2) to a copy of rtl/ in $(1)"
	@rm -rf $(1)/rtl && mkdir -p $(1) && cp -r rtl $(1)/rtl
	@patch --quiet --directory=$(1) -p1 < $(2)
	@touch $@
endef

# The trials start from the release layout; the reach bounds the distance from a patch gate's pins
# to its spare, in um
ECO_SLICE_START ?= $(SLICE_BUILD)/8_final.odb
ECO_TOP_START ?= $(TOP_BUILD)/8_final.odb
ECO_REACH ?= 60

# A new flop's clock pin may add this much wire to its leaf clock net, in um
ECO_CLOCK_STRETCH ?= 30
ECO_MODES := slices_on slices_off scan_shift
ECO_SLICE_TRIAL := $(ECO_SLICE_DIR)/synth/dir_slice/dir_slice.v
ECO_TOP_TRIAL := $(ECO_TOP_DIR)/synth/dir_top/dir_top.v
ECO_TCL := flow/common/eco.tcl flow/common/setup.tcl flow/common/checks.tcl flow/common/reports.tcl scripts/eco_patch.py

# Patch, connect and route in one layout session
$(ECO_SLICE_DIR)/9_eco.odb $(ECO_SLICE_DIR)/9_eco.def $(ECO_SLICE_DIR)/9_eco.v &: $(ECO_SLICE_START) $(ECO_SLICE_TRIAL) \
    $(ECO_TCL) flow/dir_slice/settings.tcl flow/dir_slice/eco.tcl
	@echo "slice ECO on $(ECO_SLICE_START)"
	@mkdir -p $(ECO_SLICE_DIR)/logs
	@ECO_START=$(ECO_SLICE_START) ECO_BUILD=$(ECO_SLICE_DIR) ECO_TRIAL=$(ECO_SLICE_TRIAL) ECO_REACH=$(ECO_REACH) \
	  ECO_CLOCK_STRETCH=$(ECO_CLOCK_STRETCH) \
	  SDC_FILES="$(SLICE_SDC)" $(call pnr_run,flow/dir_slice/eco.tcl,$(ECO_SLICE_DIR)/logs/eco.log)
	@grep -E '^eco: (.*spare|.* takes |[0-9]+ (nets|routing))' $(ECO_SLICE_DIR)/logs/eco.log

$(ECO_TOP_DIR)/9_eco.odb $(ECO_TOP_DIR)/9_eco.def $(ECO_TOP_DIR)/9_eco.v &: $(ECO_TOP_START) $(ECO_TOP_TRIAL) \
    $(SLICE_FINAL_VIEWS) $(ECO_TCL) flow/dir_top/settings.tcl flow/dir_top/eco.tcl
	@echo "top ECO on $(ECO_TOP_START)"
	@mkdir -p $(ECO_TOP_DIR)/logs
	@ECO_START=$(ECO_TOP_START) ECO_BUILD=$(ECO_TOP_DIR) ECO_TRIAL=$(ECO_TOP_TRIAL) ECO_REACH=$(ECO_REACH) \
	  ECO_CLOCK_STRETCH=$(ECO_CLOCK_STRETCH) \
	  SDC_FILES="$(TOP_SDC)" SLICE_VIEWS=$(SLICE_BUILD)/views $(call pnr_run,flow/dir_top/eco.tcl,$(ECO_TOP_DIR)/logs/eco.log)
	@grep -E '^eco: (.*spare|.* takes |[0-9]+ (nets|routing))' $(ECO_TOP_DIR)/logs/eco.log

# Time every mode of each ECO layout, a session a mode
$(ECO_SLICE_DIR)/modes.timed: $(ECO_SLICE_DIR)/9_eco.odb $(foreach mode,$(ECO_MODES),constraints/dir_slice/$(mode).sdc)
	@for mode in $(ECO_MODES); do \
	  echo "slice ECO: timing $$mode"; \
	  ECO_MODE=$$mode ECO_BUILD=$(ECO_SLICE_DIR) SDC_FILES=constraints/dir_slice/$$mode.sdc \
	    $(call pnr_run,flow/dir_slice/eco.tcl,$(ECO_SLICE_DIR)/logs/time_$$mode.log) || exit 1; \
	done
	@touch $@

$(ECO_TOP_DIR)/modes.timed: $(ECO_TOP_DIR)/9_eco.odb $(foreach mode,$(ECO_MODES),constraints/dir_top/$(mode).sdc)
	@for mode in $(ECO_MODES); do \
	  echo "top ECO: timing $$mode"; \
	  ECO_MODE=$$mode ECO_BUILD=$(ECO_TOP_DIR) SDC_FILES=constraints/dir_top/$$mode.sdc SLICE_VIEWS=$(SLICE_BUILD)/views \
	    $(call pnr_run,flow/dir_top/eco.tcl,$(ECO_TOP_DIR)/logs/time_$$mode.log) || exit 1; \
	done
	@touch $@

# Prove the ECO netlist equal to the trial's netlist, scan_en low
$(ECO_SLICE_DIR)/proof.passed: $(ECO_SLICE_DIR)/9_eco.v $(ECO_SLICE_TRIAL)
	@python3 scripts/eco_patch.py prove --survey $(ECO_SLICE_DIR)/survey.tsv --work $(ECO_SLICE_DIR)/proof \
	  --reference $(ECO_SLICE_TRIAL) --revised $< --patch-record $(ECO_SLICE_DIR)/patch/patch.json \
	  > $(ECO_SLICE_DIR)/logs/proof.log 2>&1; status=$$?; cat $(ECO_SLICE_DIR)/logs/proof.log; exit $$status
	@touch $@

$(ECO_TOP_DIR)/proof.passed: $(ECO_TOP_DIR)/9_eco.v $(ECO_TOP_TRIAL)
	@python3 scripts/eco_patch.py prove --survey $(ECO_TOP_DIR)/survey.tsv --work $(ECO_TOP_DIR)/proof \
	  --reference $(ECO_TOP_TRIAL) --revised $< --patch-record $(ECO_TOP_DIR)/patch/patch.json \
	  > $(ECO_TOP_DIR)/logs/proof.log 2>&1; status=$$?; cat $(ECO_TOP_DIR)/logs/proof.log; exit $$status
	@touch $@

# GDS of each ECO layout, merged as the level's own
$(ECO_SLICE_DIR)/dir_slice.gds: $(ECO_SLICE_DIR)/9_eco.odb tools/gds.tcl
	@echo "slice ECO GDS"
	@GDS_DB=$< GDS_OUT=$@ GDS_TECH=$(KIT_LAYERS) GDS_CELLS="$(KIT_GDS)" GDS_EMPTY='^fakeram7_128x64$$' \
	  $(call pnr_run,tools/gds.tcl,$(ECO_SLICE_DIR)/logs/gds.log)

$(ECO_TOP_DIR)/dir_top.gds: $(ECO_TOP_DIR)/9_eco.odb $(SLICE_BUILD)/views/dir_slice.gds tools/gds.tcl
	@echo "top ECO GDS"
	@GDS_DB=$< GDS_OUT=$@ GDS_TECH=$(KIT_LAYERS) GDS_CELLS="$(KIT_GDS) $(SLICE_BUILD)/views/dir_slice.gds" \
	  GDS_EMPTY='^(fakeram7_128x64|fakeregfile_128x64)$$' \
	  $(call pnr_run,tools/gds.tcl,$(ECO_TOP_DIR)/logs/gds.log)

# Record of each trial: spares, rerouted nets and layers against the release DEF, slack in every
# mode, time. A failed gate leaves the record dated 1970, so that make runs it again and it can
# never stand as done.
define eco_record
	@python3 scripts/eco_patch.py record --work $(1) --start-def $(2) --eco-def $(1)/9_eco.def --trial $(3) \
	  --modes $(ECO_MODES) --out $@; status=$$?; test -f $@ && cat $@; \
	if [ $$status -ne 0 ]; then test -f $@ && touch -d @0 $@; echo "eco: FAIL, the record of $(1) has failed gates"; exit 1; fi
endef

$(ECO_SLICE_DIR)/record.txt: $(ECO_SLICE_DIR)/9_eco.def $(ECO_SLICE_DIR)/proof.passed $(ECO_SLICE_DIR)/dir_slice.gds \
    $(ECO_SLICE_DIR)/modes.timed
	$(call eco_record,$(ECO_SLICE_DIR),$(ECO_SLICE_START:.odb=.def),$(ECO_SLICE_TRIAL))

$(ECO_TOP_DIR)/record.txt: $(ECO_TOP_DIR)/9_eco.def $(ECO_TOP_DIR)/proof.passed $(ECO_TOP_DIR)/dir_top.gds \
    $(ECO_TOP_DIR)/modes.timed
	$(call eco_record,$(ECO_TOP_DIR),$(ECO_TOP_START:.odb=.def),$(ECO_TOP_TRIAL))

eco-slice: $(ECO_SLICE_DIR)/record.txt
eco-top: $(ECO_TOP_DIR)/record.txt

# See the stage refuse a patch whose gates have no spare within a reach of 2 um, naming the gate
eco-refuses: $(ECO_SLICE_DIR)/9_eco.odb
	@echo "eco-refuses: the slice trial with a reach of 2 um"
	@python3 scripts/eco_patch.py patch --level dir_slice --survey $(ECO_SLICE_DIR)/survey.tsv \
	  --routed $(ECO_SLICE_DIR)/routed.v --trial $(ECO_SLICE_TRIAL) --work $(ECO_SLICE_DIR)/refuses \
	  --edits $(ECO_SLICE_DIR)/refuses/edits.tsv --reach 2 > $(ECO_SLICE_DIR)/logs/refuses.log 2>&1; \
	status=$$?; grep -E '^eco: REFUSED' $(ECO_SLICE_DIR)/logs/refuses.log; \
	if [ $$status -ne 3 ]; then echo "eco-refuses: the stage did not refuse (exit $$status)"; exit 1; fi; \
	if ! grep -qE '^eco: REFUSED: (gate|register) \S+' $(ECO_SLICE_DIR)/logs/refuses.log; then \
	  echo "eco-refuses: the refusal names no gate"; exit 1; fi
	@echo "eco-refuses: refused and named the gate, as it should"

# See the stage's proof fail on the release netlist, which lacks the trial's change
eco-proof-fails: $(ECO_SLICE_DIR)/9_eco.odb
	@echo "eco-proof-fails: the unpatched slice against the slice trial"
	@if python3 scripts/eco_patch.py prove --survey $(ECO_SLICE_DIR)/survey.tsv --work $(ECO_SLICE_DIR)/proof-fails \
	  --reference $(ECO_SLICE_TRIAL) --revised $(ECO_SLICE_DIR)/routed.v > $(ECO_SLICE_DIR)/logs/proof-fails.log 2>&1; then \
	  cat $(ECO_SLICE_DIR)/logs/proof-fails.log; echo "eco-proof-fails: the proof passed an unpatched netlist"; exit 1; fi
	@grep -E '^eco: (  the miter|proof:)' $(ECO_SLICE_DIR)/logs/proof-fails.log
	@echo "eco-proof-fails: the proof failed, as it should"

# Directed simulations of the trials in Verilator: each passes on the patched copy and must fail on
# the frozen RTL, which lacks the change
ECO_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style
ECO_SLICE_BENCH := models/dir_mem_fault_pkg.sv models/fakeram7_128x64.sv
ECO_TOP_BENCH_RTL := rtl/common/dir_pkg.sv

# Build and run one bench: folder, top module, sources, expected outcome (pass or fail)
define eco_bench
	@echo "eco bench: $(2) on $(4)"
	@rm -rf $(1) && mkdir -p $(1)
	@$(ECO_VERILATOR) --top-module $(2) -Mdir $(1) $(3) > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
	@$(1)/V$(2) > $(1)/run.log 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(1)/run.log; \
	if [ "$(4)" = trial ] && [ $$status -ne 0 -o -z "$$(grep '^PASS' $(1)/run.log)" ]; then echo "eco bench: $(2) failed on the trial"; exit 1; fi; \
	if [ "$(4)" = frozen ] && [ $$status -eq 0 ] && [ -n "$$(grep '^PASS' $(1)/run.log)" ]; then echo "eco bench: $(2) passed without the change"; exit 1; fi
endef

eco-bench-slice: $(ECO_SLICE_DIR)/rtl.patched
	$(call eco_bench,$(ECO_SLICE_DIR)/bench/trial,ecc_flags_tb,$(ECO_SLICE_BENCH) $(ECO_SLICE_RTL) $(ECO_SLICE_CASE)/ecc_flags_tb.sv,trial)
	$(call eco_bench,$(ECO_SLICE_DIR)/bench/frozen,ecc_flags_tb,$(ECO_SLICE_BENCH) $(SLICE_RTL) $(ECO_SLICE_CASE)/ecc_flags_tb.sv,frozen)
	@echo "eco bench: the slice trial's change shows, and the frozen RTL fails the bench"

eco-bench-top: $(ECO_TOP_DIR)/rtl.patched
	$(call eco_bench,$(ECO_TOP_DIR)/bench/trial,address_error_tb,$(ECO_TOP_BENCH_RTL) $(ECO_TOP_DIR)/rtl/top/dir_config_regs.sv $(ECO_TOP_CASE)/address_error_tb.sv,trial)
	$(call eco_bench,$(ECO_TOP_DIR)/bench/frozen,address_error_tb,$(ECO_TOP_BENCH_RTL) rtl/top/dir_config_regs.sv $(ECO_TOP_CASE)/address_error_tb.sv,frozen)
	@echo "eco bench: the top trial's change shows, and the frozen RTL fails the bench"

.PHONY: eco-bench-slice eco-bench-top
