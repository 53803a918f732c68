# Synthesis and equivalence rules

.PHONY: synth-slice synth-top eqcheck-slice

SYNTH_THREADS ?= 4
SYNTH_DIR := $(BUILD)/synth
EQCHECK_DIR := $(BUILD)/eqcheck/dir_slice
LIBRARY_FOLDER := $(FLOW_HOME)/platforms/asap7/lib/NLDM
empty :=
space := $(empty) $(empty)
comma := ,

# Slow-corner cells in every flavour, RVT first since the first library sets the units
CELL_LIBS := $(foreach flavour,RVT LVT SLVT, \
  $(LIBRARY_FOLDER)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
  $(LIBRARY_FOLDER)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(LIBRARY_FOLDER)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
  $(LIBRARY_FOLDER)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
  $(LIBRARY_FOLDER)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)
SRAM_LIB := $(LIBRARY_FOLDER)/fakeram7_128x64.lib
REGFILE_LIB := $(LIBRARY_FOLDER)/fakeregfile_128x64.lib

# Without a view the slice box's outputs count from 40% of the cycle and its inputs are due at
# 60%, which is the specification's split. A slow view from the slice's layout can be given here;
# it is no prerequisite, so this rule never starts the slice's layout.
SLICE_VIEW_LIB ?=

# RTL file lists, as the sign-off designs name them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SLICE_RTL := $(call design_files,designs/dir_slice.json)
TOP_RTL := $(call design_files,design.json)

# Run one synthesis: level, SDC, libraries, boxes, sources
define run_synth
	@echo "synth: $(1) into $(SYNTH_DIR)/$(1)"
	@mkdir -p $(SYNTH_DIR)/$(1)
	@SYNTH_TOP=$(1) SYNTH_OUT=$(SYNTH_DIR)/$(1) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SDC=$(2) \
	  SYNTH_LIBS="$(3)" SYNTH_BOXES="$(4)" SYNTH_RTL="$(5)" \
	  gatesyn tools/synth.tcl > $(SYNTH_DIR)/$(1)/synth.log 2>&1 \
	  || { tail -n 40 $(SYNTH_DIR)/$(1)/synth.log; echo "synth: $(1) failed, see $(SYNTH_DIR)/$(1)/synth.log"; exit 1; }
	@grep -E '^(Note: \[(FLOW-04[0-2]|SEQ-011|PROOF-001)\]|synth:)' $(SYNTH_DIR)/$(1)/synth.log
endef

$(SYNTH_DIR)/dir_slice/dir_slice.v: $(SLICE_RTL) constraints/dir_slice/slices_on.sdc tools/synth.tcl tools/synth.mk
	$(call run_synth,dir_slice,constraints/dir_slice/slices_on.sdc,$(CELL_LIBS) $(SRAM_LIB),,$(SLICE_RTL))

$(SYNTH_DIR)/dir_top/dir_top.v: $(TOP_RTL) constraints/dir_top/slices_on.sdc tools/synth.tcl tools/synth.mk
	$(call run_synth,dir_top,constraints/dir_top/slices_on.sdc,$(CELL_LIBS) $(REGFILE_LIB) $(SLICE_VIEW_LIB),dir_slice,$(TOP_RTL))

# Each synthesis also holds its level's SLVT share to the specification's 28%
synth-slice: $(SYNTH_DIR)/dir_slice/dir_slice.v
	python3 scripts/slvt_share.py --top dir_slice $<

synth-top: $(SYNTH_DIR)/dir_top/dir_top.v
	python3 scripts/slvt_share.py --top dir_top $<

synth: synth-slice synth-top

# Prove the slice's netlist against its RTL. eqcheck refuses links and inputs in its own
# folder, so it runs in the real folder with every input one folder below.
eqcheck-slice: $(SYNTH_DIR)/dir_slice/dir_slice.v
	@echo "eqcheck-slice: reference and job in $(EQCHECK_DIR)"
	@rm -rf $(EQCHECK_DIR)
	@mkdir -p $(EQCHECK_DIR)/ref $(EQCHECK_DIR)/net
	@cp $< $(EQCHECK_DIR)/net/dir_slice.v
	@cp -r $(SYNTH_DIR)/dir_slice/hints $(EQCHECK_DIR)/hints
	@gatesyn ref --top dir_slice --threads $(SYNTH_THREADS) $(addprefix --lib ,$(CELL_LIBS) $(SRAM_LIB)) \
	  -o $(EQCHECK_DIR)/ref/ref.v --findings $(EQCHECK_DIR)/ref/findings.txt $(SLICE_RTL) \
	  > $(EQCHECK_DIR)/ref.log 2>&1 || { cat $(EQCHECK_DIR)/ref.log; exit 1; }
	@golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQCHECK_DIR)/ref/findings.txt; then \
	  echo "eqcheck-slice: the RTL leaves values open, so an x of the reference may take any value:"; \
	  grep -E '^(x|undriven|full_case|parallel_case) ' $(EQCHECK_DIR)/ref/findings.txt; \
	  golden_x=dont_care; \
	fi; \
	{ \
	  echo "input_paths:"; \
	  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
	  echo "  - ['net/dir_slice.v', 'ref/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'dir_slice'"; \
	  echo "verilog_design2_top: 'dir_slice'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(CELL_LIBS) $(SRAM_LIB)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core']"; \
	  echo "clock_gates: as_enables"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['hints']"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(EQCHECK_DIR)/job.yaml
	@echo "eqcheck-slice: proving $< against the RTL"
	@cd $$(realpath $(EQCHECK_DIR)) && { eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -E 'Verdict' run.log; exit $$status; }

