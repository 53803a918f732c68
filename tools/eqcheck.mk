# Equivalence of the placed slice

.PHONY: equivalence-place-slice equivalence-place-slice-fails

EQUIVALENCE_THREADS ?= 4
EQCHECK_PLACE_DIR := $(BUILD)/eqcheck/dir_slice_place
EQCHECK_PLACE_NETLIST := $(BUILD)/dir_slice/4_place.v

# Write the RTL's reference without scan outputs: folder, log name
define eqcheck_place_reference
	@gatesyn ref --top dir_slice --threads $(EQUIVALENCE_THREADS) --remove-port scan_out \
	  $(addprefix --lib ,$(CELL_LIBS) $(SRAM_LIB)) \
	  -o $(1)/ref/ref.v --findings $(1)/ref/findings.txt $(SLICE_RTL) \
	  > $(1)/$(2) 2>&1 || { cat $(1)/$(2); exit 1; }
endef

# Copy a netlist with scan_out made an inner wire: source, copy. The chains end on buffers that
# the RTL lacks, so the port is taken off both sides; a header that no longer matches stops here.
define eqcheck_drop_scan_out
	@sed -E -e '/^module dir_slice\b/,/\);/{/^ +scan_out,$$/d}' \
	  -e 's/^ output (\[[0-9]+:0\] )?scan_out;$$/ wire \1scan_out;/' $(1) > $(2)
	@if grep -qE '^ (output .*scan_out;| +scan_out[,)])' $(2) || ! grep -qE '^ wire .*scan_out;$$' $(2); then \
	  echo "eqcheck: could not take scan_out off $(1)"; exit 1; fi
endef

# Write the job: folder, netlist inside it, x rule
define eqcheck_place_job
	{ \
	  echo "input_paths:"; \
	  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
	  echo "  - ['$(2)', 'ref/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'dir_slice'"; \
	  echo "verilog_design2_top: 'dir_slice'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(CELL_LIBS) $(SRAM_LIB)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $(3)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core']"; \
	  echo "clock_gates: as_enables"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['hints']"; \
	  echo "threads: $(EQUIVALENCE_THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(1)/job.yaml
endef

# An x of the reference may take any value only where the RTL leaves values open
eqcheck_x_rule = if grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/ref/findings.txt; then \
	  echo "eqcheck: the RTL leaves values open, so an x of the reference may take any value:" >&2; \
	  grep -E '^(x|undriven|full_case|parallel_case) ' $(1)/ref/findings.txt >&2; \
	  echo dont_care; else echo free; fi

# Prove the last netlist of the slice's flow, chains stitched, against the RTL with scan_en low.
# The checker refuses links and inputs in its own folder, so it runs in the real folder with
# every input one folder below.
equivalence-place-slice: $(EQCHECK_PLACE_NETLIST) $(BUILD)/synth/dir_slice/dir_slice.v
	@echo "equivalence-place-slice: reference and job in $(EQCHECK_PLACE_DIR)"
	@rm -rf $(EQCHECK_PLACE_DIR)
	@mkdir -p $(EQCHECK_PLACE_DIR)/ref $(EQCHECK_PLACE_DIR)/net
	$(call eqcheck_drop_scan_out,$(EQCHECK_PLACE_NETLIST),$(EQCHECK_PLACE_DIR)/net/dir_slice.v)
	@cp -r $(BUILD)/synth/dir_slice/hints $(EQCHECK_PLACE_DIR)/hints
	$(call eqcheck_place_reference,$(EQCHECK_PLACE_DIR),ref.log)
	@golden_x=$$($(call eqcheck_x_rule,$(EQCHECK_PLACE_DIR))); \
	$(call eqcheck_place_job,$(EQCHECK_PLACE_DIR),net/dir_slice.v,$$golden_x)
	@echo "equivalence-place-slice: proving $(EQCHECK_PLACE_NETLIST) against the RTL"
	@cd $$(realpath $(EQCHECK_PLACE_DIR)) && { eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -E 'Verdict' run.log || tail -n 20 run.log; \
	  echo "equivalence-place-slice: exit $$status"; exit $$status; }

# See the proof fail on the placed netlist with one register's data input tied off
EQCHECK_BROKEN_DIR := $(BUILD)/eqcheck/dir_slice_place_broken

equivalence-place-slice-fails: equivalence-place-slice
	@echo "equivalence-place-slice-fails: tie one flop's data input low and expect a difference"
	@rm -rf $(EQCHECK_BROKEN_DIR)
	@mkdir -p $(EQCHECK_BROKEN_DIR)/net
	@cp -r $(EQCHECK_PLACE_DIR)/ref $(EQCHECK_PLACE_DIR)/hints $(EQCHECK_BROKEN_DIR)/
	@awk '!done && /^ SDFH/ { flop = 1 } flop && !done && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(1'"'"'b0)"); done = 1 } { print }' \
	  $(EQCHECK_PLACE_DIR)/net/dir_slice.v > $(EQCHECK_BROKEN_DIR)/net/dir_slice.v
	@if cmp -s $(EQCHECK_PLACE_DIR)/net/dir_slice.v $(EQCHECK_BROKEN_DIR)/net/dir_slice.v; then \
	  echo "equivalence-place-slice-fails: found no flop to break"; exit 1; fi
	@cp $(EQCHECK_PLACE_DIR)/job.yaml $(EQCHECK_BROKEN_DIR)/job.yaml
	@cd $$(realpath $(EQCHECK_BROKEN_DIR)) && { eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -E 'Verdict' run.log || tail -n 20 run.log; \
	  if [ $$status -eq 1 ]; then echo "equivalence-place-slice-fails: the broken netlist differs, as it should"; \
	  else echo "equivalence-place-slice-fails: exit $$status, not the difference (1) expected"; exit 1; fi; }
