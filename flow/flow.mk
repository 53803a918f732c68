# Layout flow

.PHONY: floorplan-slice scan-slice pdn-slice place-slice check-floorplan-slice check-floorplan-slice-fails check-flow-slice-fails early-slice ci-flow-slice
.PHONY: floorplan-top scan-top pdn-top place-top
FORCE:

SLICE_BUILD := $(BUILD)/dir_slice
SLICE_NETLIST ?= $(BUILD)/synth/dir_slice/dir_slice.v
SLICE_SDC ?= constraints/dir_slice/slices_on.sdc
SLICE_ENV := NETLIST=$(SLICE_NETLIST) SDC_FILES="$(SLICE_SDC)" BLOCK_BUILD=$(SLICE_BUILD)
COMMON_TCL := flow/common/setup.tcl flow/common/checks.tcl tools/pnr.mk

# Refresh an input list only when the content of its files changes, so a touched file restarts no stage
define hash_inputs
	@mkdir -p $(@D) $(@D)/logs $(@D)/reports
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "changed inputs of $(@F)"; fi
endef

# Floorplan: outline, macros, pins, taps
$(SLICE_BUILD)/floorplan.inputs: $(SLICE_NETLIST) $(SLICE_SDC) $(COMMON_TCL) flow/dir_slice/settings.tcl \
    flow/dir_slice/floorplan.tcl flow/dir_slice/macros.tcl flow/dir_slice/pins.tcl FORCE
	$(hash_inputs)

$(SLICE_BUILD)/1_floorplan.odb: $(SLICE_BUILD)/floorplan.inputs
	@echo "slice floorplan"
	@$(SLICE_ENV) $(call pnr_run,flow/dir_slice/floorplan.tcl,$(SLICE_BUILD)/logs/1_floorplan.log)

# Scan flop swap
$(SLICE_BUILD)/scan.inputs: flow/common/scan.tcl flow/dir_slice/scan.tcl FORCE
	$(hash_inputs)

$(SLICE_BUILD)/2_scan.odb: $(SLICE_BUILD)/1_floorplan.odb $(SLICE_BUILD)/scan.inputs
	@echo "slice scan swap"
	@$(SLICE_ENV) $(call pnr_run,flow/dir_slice/scan.tcl,$(SLICE_BUILD)/logs/2_scan.log)

# Power grid
$(SLICE_BUILD)/pdn.inputs: flow/dir_slice/pdn.tcl FORCE
	$(hash_inputs)

$(SLICE_BUILD)/3_pdn.odb: $(SLICE_BUILD)/2_scan.odb $(SLICE_BUILD)/pdn.inputs
	@echo "slice power grid"
	@$(SLICE_ENV) $(call pnr_run,flow/dir_slice/pdn.tcl,$(SLICE_BUILD)/logs/3_pdn.log)

# Placement, chain stitching, repair, the placed views and the abstract
$(SLICE_BUILD)/place.inputs: flow/common/reports.tcl flow/dir_slice/place.tcl FORCE
	$(hash_inputs)

$(SLICE_BUILD)/4_place.odb: $(SLICE_BUILD)/3_pdn.odb $(SLICE_BUILD)/place.inputs
	@echo "slice placement"
	@$(SLICE_ENV) $(call pnr_run,flow/dir_slice/place.tcl,$(SLICE_BUILD)/logs/4_place.log)
	@cat $(SLICE_BUILD)/reports/place_figures.txt

$(SLICE_BUILD)/4_place.def $(SLICE_BUILD)/4_place.v $(SLICE_BUILD)/views/dir_slice.lef $(SLICE_BUILD)/views/dir_slice_SS.lib: $(SLICE_BUILD)/4_place.odb

floorplan-slice: $(SLICE_BUILD)/1_floorplan.odb
scan-slice: $(SLICE_BUILD)/2_scan.odb
pdn-slice: $(SLICE_BUILD)/3_pdn.odb
place-slice: $(SLICE_BUILD)/4_place.odb

# Hold the floorplan and the placed design to the plan's targets
CHECK_FLOORPLAN = CHECK_STAGE=$(1) CHECK_DB=$(2) CHECK_SETTINGS=$(3) $(call pnr_exec,scripts/check_floorplan.tcl,$(4))

check-floorplan-slice: $(SLICE_BUILD)/1_floorplan.odb $(SLICE_BUILD)/4_place.odb
	@echo "check slice floorplan"
	@$(call CHECK_FLOORPLAN,floorplan,$(SLICE_BUILD)/1_floorplan.odb,flow/dir_slice/settings.tcl,$(SLICE_BUILD)/logs/check_floorplan.log) \
	  || { grep -E '^(PASS|FAIL)' $(SLICE_BUILD)/logs/check_floorplan.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(SLICE_BUILD)/logs/check_floorplan.log
	@echo "check slice placement"
	@$(call CHECK_FLOORPLAN,placed,$(SLICE_BUILD)/4_place.odb,flow/dir_slice/settings.tcl,$(SLICE_BUILD)/logs/check_placed.log) \
	  || { grep -E '^(PASS|FAIL)' $(SLICE_BUILD)/logs/check_placed.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(SLICE_BUILD)/logs/check_placed.log

# See the check fail on a design broken by a test case
check-floorplan-slice-fails: $(SLICE_BUILD)/4_place.odb
	@echo "break the placed slice and expect the check to fail"
	@$(SLICE_ENV) $(call pnr_run,tests/cases/check_floorplan/break_slice.tcl,$(SLICE_BUILD)/logs/break_slice.log)
	@if $(call CHECK_FLOORPLAN,placed,$(SLICE_BUILD)/broken.odb,flow/dir_slice/settings.tcl,$(SLICE_BUILD)/logs/check_broken.log); then \
	  echo "the check passed a broken slice"; exit 1; fi
	@grep -E '^FAIL' $(SLICE_BUILD)/logs/check_broken.log
	@echo "the check failed the broken slice, as it should"

# Judge the placed slice's constraints and taps before routing
early-slice: $(SLICE_BUILD)/4_place.def
	signoff run signoff/dir_slice.toml --early $< --out $(SLICE_BUILD)/signoff-early -j $(PNR_THREADS)

# The flow that CI runs on every landing
ci-flow-slice: place-slice check-floorplan-slice

# See each check of the flow stop a run: a name that matches nothing, an untimed endpoint,
# an illegal macro, an unconnected supply
FLOW_CASES := tests/cases/flow_checks
expect_failure = if $(1); then echo "not stopped: $(2)"; exit 1; else grep -E '^Error' $(3) | head -n 1; echo "stopped: $(2)"; fi

check-flow-slice-fails: $(SLICE_BUILD)/1_floorplan.odb
	@$(call expect_failure,NETLIST=$(SLICE_NETLIST) SDC_FILES=$(FLOW_CASES)/unmatched.sdc BLOCK_BUILD=$(SLICE_BUILD)/cases \
	  $(call pnr_exec,flow/dir_slice/floorplan.tcl,$(SLICE_BUILD)/logs/case_unmatched.log),unmatched constraint,$(SLICE_BUILD)/logs/case_unmatched.log)
	@$(call expect_failure,NETLIST=$(SLICE_NETLIST) SDC_FILES=$(FLOW_CASES)/unconstrained.sdc BLOCK_BUILD=$(SLICE_BUILD)/cases \
	  $(call pnr_exec,flow/dir_slice/floorplan.tcl,$(SLICE_BUILD)/logs/case_unconstrained.log),unconstrained endpoint,$(SLICE_BUILD)/logs/case_unconstrained.log)
	@$(call expect_failure,BREAK=macro BLOCK_BUILD=$(SLICE_BUILD) \
	  $(call pnr_exec,$(FLOW_CASES)/break_floorplan.tcl,$(SLICE_BUILD)/logs/case_macro.log),illegal macro,$(SLICE_BUILD)/logs/case_macro.log)
	@$(call expect_failure,BREAK=supply BLOCK_BUILD=$(SLICE_BUILD) \
	  $(call pnr_exec,$(FLOW_CASES)/break_floorplan.tcl,$(SLICE_BUILD)/logs/case_supply.log),unconnected supply,$(SLICE_BUILD)/logs/case_supply.log)

# Top: the four slices by their placed abstract, the head buffers and the top's own logic
TOP_BUILD := $(BUILD)/dir_top
TOP_NETLIST ?= $(BUILD)/synth/dir_top/dir_top.v
TOP_SDC ?= constraints/dir_top/slices_on.sdc
SLICE_VIEWS := $(SLICE_BUILD)/views/dir_slice.lef $(SLICE_BUILD)/views/dir_slice_SS.lib
TOP_ENV := NETLIST=$(TOP_NETLIST) SDC_FILES="$(TOP_SDC)" BLOCK_BUILD=$(TOP_BUILD) \
  SLICE_LEF=$(SLICE_BUILD)/views/dir_slice.lef SLICE_LIB=$(SLICE_BUILD)/views/dir_slice_SS.lib

$(TOP_BUILD)/floorplan.inputs: $(TOP_NETLIST) $(TOP_SDC) $(SLICE_VIEWS) $(COMMON_TCL) flow/dir_top/settings.tcl \
    flow/dir_top/floorplan.tcl flow/dir_top/macros.tcl flow/dir_top/pins.tcl FORCE
	$(hash_inputs)

$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/floorplan.inputs
	@echo "top floorplan"
	@$(TOP_ENV) $(call pnr_run,flow/dir_top/floorplan.tcl,$(TOP_BUILD)/logs/1_floorplan.log)

$(TOP_BUILD)/scan.inputs: flow/common/scan.tcl flow/dir_top/scan.tcl FORCE
	$(hash_inputs)

$(TOP_BUILD)/2_scan.odb: $(TOP_BUILD)/1_floorplan.odb $(TOP_BUILD)/scan.inputs
	@echo "top scan swap"
	@$(TOP_ENV) $(call pnr_run,flow/dir_top/scan.tcl,$(TOP_BUILD)/logs/2_scan.log)

$(TOP_BUILD)/pdn.inputs: flow/dir_top/pdn.tcl flow/dir_top/mesh.tcl FORCE
	$(hash_inputs)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_scan.odb $(TOP_BUILD)/pdn.inputs
	@echo "top power grid"
	@$(TOP_ENV) $(call pnr_run,flow/dir_top/pdn.tcl,$(TOP_BUILD)/logs/3_pdn.log)

$(TOP_BUILD)/place.inputs: flow/common/reports.tcl flow/dir_top/place.tcl FORCE
	$(hash_inputs)

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/3_pdn.odb $(TOP_BUILD)/place.inputs
	@echo "top placement"
	@$(TOP_ENV) $(call pnr_run,flow/dir_top/place.tcl,$(TOP_BUILD)/logs/4_place.log)
	@cat $(TOP_BUILD)/reports/place_figures.txt

floorplan-top: $(TOP_BUILD)/1_floorplan.odb
scan-top: $(TOP_BUILD)/2_scan.odb
pdn-top: $(TOP_BUILD)/3_pdn.odb
place-top: $(TOP_BUILD)/4_place.odb
