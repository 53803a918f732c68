# Layout flow

.PHONY: floorplan-slice scan-slice pdn-slice place-slice cts-slice grt-slice route-slice views-slice gds-slice check-floorplan-slice check-floorplan-slice-fails check-flow-slice-fails early-slice ci-flow-slice
.PHONY: floorplan-top scan-top pdn-top place-top cts-top grt-top route-top gds-top layout picture-slice picture-top check-flow-top-fails check-floorplan-top
FORCE:

SLICE_BUILD := $(BUILD)/dir_slice
SLICE_NETLIST ?= $(BUILD)/synth/dir_slice/dir_slice.v
SLICE_SDC ?= constraints/dir_slice/slices_on.sdc
SLICE_ENV := NETLIST=$(SLICE_NETLIST) SDC_FILES="$(SLICE_SDC)" BLOCK_BUILD=$(SLICE_BUILD)
COMMON_TCL := flow/common/setup.tcl flow/common/checks.tcl tools/pnr.mk $(PNR_TIMING_HOOK)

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
$(SLICE_BUILD)/place.inputs: flow/common/reports.tcl flow/common/spares.tcl flow/dir_slice/place.tcl flow/dir_slice/spares.tcl FORCE
	$(hash_inputs)

$(SLICE_BUILD)/4_place.odb: $(SLICE_BUILD)/3_pdn.odb $(SLICE_BUILD)/place.inputs
	@echo "slice placement"
	@$(SLICE_ENV) $(call pnr_run,flow/dir_slice/place.tcl,$(SLICE_BUILD)/logs/4_place.log)
	@cat $(SLICE_BUILD)/reports/place_figures.txt

$(SLICE_BUILD)/4_place.def $(SLICE_BUILD)/4_place.v: $(SLICE_BUILD)/4_place.odb

# Clock tree, SRAM clock pins on the register tree, setup and hold repair at both corners
$(SLICE_BUILD)/cts.inputs: flow/common/clock.tcl flow/dir_slice/cts.tcl FORCE
	$(hash_inputs)

$(SLICE_BUILD)/5_cts.odb: $(SLICE_BUILD)/4_place.odb $(SLICE_BUILD)/cts.inputs
	@echo "slice clock tree"
	@$(SLICE_ENV) $(call pnr_run,flow/dir_slice/cts.tcl,$(SLICE_BUILD)/logs/5_cts.log)
	@cat $(SLICE_BUILD)/reports/cts_clock.txt $(SLICE_BUILD)/reports/cts_figures.txt

# Global route, repair on its wires
$(SLICE_BUILD)/grt.inputs: flow/dir_slice/grt.tcl FORCE
	$(hash_inputs)

$(SLICE_BUILD)/6_grt.odb: $(SLICE_BUILD)/5_cts.odb $(SLICE_BUILD)/grt.inputs
	@echo "slice global route"
	@$(SLICE_ENV) $(call pnr_run,flow/dir_slice/grt.tcl,$(SLICE_BUILD)/logs/6_grt.log)
	@cat $(SLICE_BUILD)/reports/grt_figures.txt

# Detailed route
$(SLICE_BUILD)/route.inputs: flow/dir_slice/route.tcl flow/common/routed_repair.tcl flow/common/extract.tcl $(PNR_ROUTE_HOOK) FORCE
	$(hash_inputs)

$(SLICE_BUILD)/7_route.odb: $(SLICE_BUILD)/6_grt.odb $(SLICE_BUILD)/route.inputs
	@echo "slice detailed route"
	@$(SLICE_ENV) $(call pnr_run,flow/dir_slice/route.tcl,$(SLICE_BUILD)/logs/7_route.log)
	@grep -E 'Number of violations' $(SLICE_BUILD)/logs/7_route.log | tail -n 1

# Fill, final database, DEF, netlist and parasitics, timing at both corners
$(SLICE_BUILD)/final.inputs: flow/dir_slice/final.tcl flow/common/routed_repair.tcl flow/common/extract.tcl flow/common/clock_report.tcl FORCE
	$(hash_inputs)

$(SLICE_BUILD)/8_final.odb $(SLICE_BUILD)/8_final.def $(SLICE_BUILD)/8_final.v $(SLICE_BUILD)/8_final.spef &: \
    $(SLICE_BUILD)/7_route.odb $(SLICE_BUILD)/final.inputs
	@echo "slice fill and final timing"
	@$(SLICE_ENV) $(call pnr_run,flow/dir_slice/final.tcl,$(SLICE_BUILD)/logs/8_final.log)
	@cat $(SLICE_BUILD)/reports/final_clock.txt $(SLICE_BUILD)/reports/final_figures.txt

# Every endpoint's slack as sign-off reads it, for make timing-correlation: setup at SS and hold
# at FF, one corner a session. $(1) level build, $(2) its settings, $(3) its environment
define endpoint_slacks
	@for run in "slow setup" "fast hold"; do set -- $$run; \
	  ENDPOINT_CORNER=$$1 ENDPOINT_CHECK=$$2 ENDPOINT_OUT=$(1)/reports/endpoints_$$2.tsv LEVEL_SETTINGS=$(2) $(3) \
	    $(call pnr_run,flow/common/endpoints.tcl,$(1)/logs/8_endpoints_$$2.log) || exit 1; \
	done
	@{ printf 'check\tendpoint\tstartpoint\tslack_ps\n'; cat $(1)/reports/endpoints_setup.tsv $(1)/reports/endpoints_hold.tsv; } > $@.part
	@mv $@.part $@
endef

$(SLICE_BUILD)/reports/final_endpoints.tsv: $(SLICE_BUILD)/8_final.odb $(SLICE_BUILD)/8_final.spef flow/common/endpoints.tcl
	@echo "slice endpoint slacks"
	$(call endpoint_slacks,$(SLICE_BUILD),flow/dir_slice/settings.tcl,$(SLICE_ENV))

# The constraints that the timing views are written from, without the driving cells, which
# the views would otherwise count into every arc from the clock port
$(SLICE_BUILD)/views/views.sdc: $(SLICE_SDC)
	@mkdir -p $(@D)
	@grep -v '^[[:space:]]*set_driving_cell' $< > $@

# Abstract and timing views for the top, one corner a session
$(SLICE_BUILD)/views.inputs: flow/dir_slice/views.tcl FORCE
	$(hash_inputs)

SLICE_FINAL_VIEWS := $(SLICE_BUILD)/views/dir_slice.lef $(foreach tag,SS TT FF,$(SLICE_BUILD)/views/dir_slice_$(tag).lib)

$(SLICE_FINAL_VIEWS) &: $(SLICE_BUILD)/8_final.odb $(SLICE_BUILD)/views/views.sdc $(SLICE_BUILD)/views.inputs
	@for corner in slow typical fast; do \
	  echo "slice views at the $$corner corner"; \
	  VIEW_CORNER=$$corner VIEW_SDC=$(SLICE_BUILD)/views/views.sdc $(SLICE_ENV) \
	    $(call pnr_run,flow/dir_slice/views.tcl,$(SLICE_BUILD)/logs/9_views_$$corner.log) || exit 1; \
	done

# GDS: the kit's cells merged, the SRAMs as black boxes since the kit has no layout of them
KIT_GDS := $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
KIT_LAYERS := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

$(SLICE_BUILD)/views/dir_slice.gds: $(SLICE_BUILD)/8_final.odb tools/gds.tcl
	@echo "slice GDS"
	@mkdir -p $(@D)
	@GDS_DB=$< GDS_OUT=$@ GDS_TECH=$(KIT_LAYERS) GDS_CELLS="$(KIT_GDS)" GDS_EMPTY='^fakeram7_128x64$$' \
	  $(call pnr_run,tools/gds.tcl,$(SLICE_BUILD)/logs/9_gds.log)

floorplan-slice: $(SLICE_BUILD)/1_floorplan.odb
scan-slice: $(SLICE_BUILD)/2_scan.odb
pdn-slice: $(SLICE_BUILD)/3_pdn.odb
place-slice: $(SLICE_BUILD)/4_place.odb
cts-slice: $(SLICE_BUILD)/5_cts.odb
grt-slice: $(SLICE_BUILD)/6_grt.odb
route-slice: $(SLICE_BUILD)/8_final.odb
views-slice: $(SLICE_FINAL_VIEWS)
gds-slice: $(SLICE_BUILD)/views/dir_slice.gds

# Hold the floorplan and the placed design to the plan's targets
CHECK_FLOORPLAN = CHECK_STAGE=$(1) CHECK_DB=$(2) CHECK_SETTINGS=$(3) $(call pnr_exec,scripts/check_floorplan.tcl,$(4))
CHECK_OUTLINE = CHECK_DB=$(1) CHECK_SETTINGS=$(2) SLICE_VIEWS=$(SLICE_BUILD)/views $(call pnr_exec,scripts/check_outline.tcl,$(3))

check-floorplan-slice: $(SLICE_BUILD)/1_floorplan.odb $(SLICE_BUILD)/4_place.odb
	@echo "check slice outline"
	@$(call CHECK_OUTLINE,$(SLICE_BUILD)/1_floorplan.odb,flow/dir_slice/settings.tcl,$(SLICE_BUILD)/logs/check_outline.log) \
	  || { grep -E '^(PASS|FAIL)' $(SLICE_BUILD)/logs/check_outline.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(SLICE_BUILD)/logs/check_outline.log
	@echo "check slice floorplan"
	@$(call CHECK_FLOORPLAN,floorplan,$(SLICE_BUILD)/1_floorplan.odb,flow/dir_slice/settings.tcl,$(SLICE_BUILD)/logs/check_floorplan.log) \
	  || { grep -E '^(PASS|FAIL)' $(SLICE_BUILD)/logs/check_floorplan.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(SLICE_BUILD)/logs/check_floorplan.log
	@echo "check slice placement"
	@$(call CHECK_FLOORPLAN,placed,$(SLICE_BUILD)/4_place.odb,flow/dir_slice/settings.tcl,$(SLICE_BUILD)/logs/check_placed.log) \
	  || { grep -E '^(PASS|FAIL)' $(SLICE_BUILD)/logs/check_placed.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(SLICE_BUILD)/logs/check_placed.log

# See the check fail on a design broken by a test case
check-floorplan-slice-fails: $(SLICE_BUILD)/1_floorplan.odb $(SLICE_BUILD)/4_place.odb
	@echo "break the placed slice and expect the check to fail"
	@$(SLICE_ENV) $(call pnr_run,tests/cases/check_floorplan/break_slice.tcl,$(SLICE_BUILD)/logs/break_slice.log)
	@if $(call CHECK_FLOORPLAN,placed,$(SLICE_BUILD)/broken.odb,flow/dir_slice/settings.tcl,$(SLICE_BUILD)/logs/check_broken.log); then \
	  echo "the check passed a broken slice"; exit 1; fi
	@grep -E '^FAIL' $(SLICE_BUILD)/logs/check_broken.log
	@echo "the check failed the broken slice, as it should"
	@echo "check the slice outline against a wrong frozen width and expect it to fail"
	@if $(call CHECK_OUTLINE,$(SLICE_BUILD)/1_floorplan.odb,tests/cases/check_floorplan/wrong_width.tcl,$(SLICE_BUILD)/logs/check_wrong_width.log); then \
	  echo "the outline check passed a wrong width"; exit 1; fi
	@grep -E '^FAIL' $(SLICE_BUILD)/logs/check_wrong_width.log
	@echo "the outline check failed the wrong width, as it should"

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

# Top: the four slices by the abstract and timing views of their routed layout, the head
# buffers and the top's own logic
TOP_BUILD := $(BUILD)/dir_top
TOP_NETLIST ?= $(BUILD)/synth/dir_top/dir_top.v
TOP_SDC ?= constraints/dir_top/slices_on.sdc
TOP_ENV := NETLIST=$(TOP_NETLIST) SDC_FILES="$(TOP_SDC)" BLOCK_BUILD=$(TOP_BUILD) SLICE_VIEWS=$(SLICE_BUILD)/views

$(TOP_BUILD)/floorplan.inputs: $(TOP_NETLIST) $(TOP_SDC) $(SLICE_FINAL_VIEWS) $(COMMON_TCL) flow/dir_top/settings.tcl \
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

$(TOP_BUILD)/place.inputs: flow/common/reports.tcl flow/common/spares.tcl flow/dir_top/place.tcl flow/dir_top/spares.tcl FORCE
	$(hash_inputs)

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/3_pdn.odb $(TOP_BUILD)/place.inputs
	@echo "top placement"
	@$(TOP_ENV) $(call pnr_run,flow/dir_top/place.tcl,$(TOP_BUILD)/logs/4_place.log)
	@cat $(TOP_BUILD)/reports/place_figures.txt

$(TOP_BUILD)/4_place.def $(TOP_BUILD)/4_place.v: $(TOP_BUILD)/4_place.odb

# Clock tree with the head buffers' clock pins on the register tree, the slices balanced by
# their views' latency, then setup and hold repair at both corners
$(TOP_BUILD)/cts.inputs: flow/common/clock.tcl flow/dir_top/cts.tcl flow/common/block_paths.tcl FORCE
	$(hash_inputs)

$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/4_place.odb $(TOP_BUILD)/cts.inputs
	@echo "top clock tree"
	@$(TOP_ENV) $(call pnr_run,flow/dir_top/cts.tcl,$(TOP_BUILD)/logs/5_cts.log)
	@cat $(TOP_BUILD)/reports/cts_clock.txt $(TOP_BUILD)/reports/cts_figures.txt

$(TOP_BUILD)/grt.inputs: flow/dir_top/grt.tcl flow/common/block_paths.tcl FORCE
	$(hash_inputs)

$(TOP_BUILD)/6_grt.odb: $(TOP_BUILD)/5_cts.odb $(TOP_BUILD)/grt.inputs
	@echo "top global route"
	@$(TOP_ENV) $(call pnr_run,flow/dir_top/grt.tcl,$(TOP_BUILD)/logs/6_grt.log)
	@cat $(TOP_BUILD)/reports/grt_figures.txt

$(TOP_BUILD)/route.inputs: flow/dir_top/route.tcl flow/common/routed_repair.tcl flow/common/extract.tcl $(PNR_ROUTE_HOOK) flow/common/block_paths.tcl FORCE
	$(hash_inputs)

$(TOP_BUILD)/7_route.odb: $(TOP_BUILD)/6_grt.odb $(TOP_BUILD)/route.inputs
	@echo "top detailed route"
	@$(TOP_ENV) $(call pnr_run,flow/dir_top/route.tcl,$(TOP_BUILD)/logs/7_route.log)
	@grep -E 'Number of violations' $(TOP_BUILD)/logs/7_route.log | tail -n 1

$(TOP_BUILD)/final.inputs: flow/dir_top/final.tcl flow/common/routed_repair.tcl flow/common/extract.tcl flow/common/clock_report.tcl flow/common/block_paths.tcl FORCE
	$(hash_inputs)

$(TOP_BUILD)/8_final.odb $(TOP_BUILD)/8_final.def $(TOP_BUILD)/8_final.v $(TOP_BUILD)/8_final.spef &: \
    $(TOP_BUILD)/7_route.odb $(TOP_BUILD)/final.inputs
	@echo "top fill and final timing"
	@$(TOP_ENV) $(call pnr_run,flow/dir_top/final.tcl,$(TOP_BUILD)/logs/8_final.log)
	@cat $(TOP_BUILD)/reports/final_clock.txt $(TOP_BUILD)/reports/final_figures.txt

$(TOP_BUILD)/reports/final_endpoints.tsv: $(TOP_BUILD)/8_final.odb $(TOP_BUILD)/8_final.spef flow/common/endpoints.tcl
	@echo "top endpoint slacks"
	$(call endpoint_slacks,$(TOP_BUILD),flow/dir_top/settings.tcl,$(TOP_ENV))

# GDS: the kit's cells and the slices' own GDS merged, the SRAMs and head buffers as black boxes
$(TOP_BUILD)/dir_top.gds: $(TOP_BUILD)/8_final.odb $(SLICE_BUILD)/views/dir_slice.gds tools/gds.tcl
	@echo "top GDS"
	@GDS_DB=$< GDS_OUT=$@ GDS_TECH=$(KIT_LAYERS) GDS_CELLS="$(KIT_GDS) $(SLICE_BUILD)/views/dir_slice.gds" \
	  GDS_EMPTY='^(fakeram7_128x64|fakeregfile_128x64)$$' \
	  $(call pnr_run,tools/gds.tcl,$(TOP_BUILD)/logs/9_gds.log)

# See the top's floorplan stop when the asynchronous inputs lose their set_max_delay bound, which
# the constraints check accepts in place of a clocked check
$(TOP_BUILD)/cases/unbounded.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	@grep -v '^set_max_delay' $< > $@

# Hold the top's die to its frozen outline
check-floorplan-top: $(TOP_BUILD)/1_floorplan.odb
	@echo "check top outline"
	@$(call CHECK_OUTLINE,$(TOP_BUILD)/1_floorplan.odb,flow/dir_top/settings.tcl,$(TOP_BUILD)/logs/check_outline.log) \
	  || { grep -E '^(PASS|FAIL)' $(TOP_BUILD)/logs/check_outline.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(TOP_BUILD)/logs/check_outline.log

check-flow-top-fails: $(TOP_BUILD)/1_floorplan.odb $(TOP_BUILD)/cases/unbounded.sdc
	@$(call expect_failure,NETLIST=$(TOP_NETLIST) SDC_FILES=$(TOP_BUILD)/cases/unbounded.sdc BLOCK_BUILD=$(TOP_BUILD)/cases \
	  SLICE_VIEWS=$(SLICE_BUILD)/views $(call pnr_exec,flow/dir_top/floorplan.tcl,$(TOP_BUILD)/logs/case_unbounded.log),unbounded asynchronous input,$(TOP_BUILD)/logs/case_unbounded.log)

# Layout pictures, drawn from the final DEF without the supply nets
PICTURE_WIDTH ?= 640
PICTURE_RUN = QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=$(PICTURE_WIDTH) openroad -no_splash -threads 4 \
  -exit scripts/layout_picture.tcl > $(1) 2>&1 || { tail -n 20 $(1); exit 1; }

$(BUILD)/pictures/dir_slice.png: $(SLICE_BUILD)/8_final.def scripts/layout_picture.tcl
	@mkdir -p $(@D)
	@PICTURE_DEF=$< PICTURE_OUT=$@ PICTURE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef" \
	  $(call PICTURE_RUN,$(@D)/dir_slice.log)
	@echo "picture: $@"

$(BUILD)/pictures/dir_top.png: $(TOP_BUILD)/8_final.def $(SLICE_BUILD)/views/dir_slice.lef scripts/layout_picture.tcl
	@mkdir -p $(@D)
	@PICTURE_DEF=$< PICTURE_OUT=$@ \
	  PICTURE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(SLICE_BUILD)/views/dir_slice.lef" \
	  $(call PICTURE_RUN,$(@D)/dir_top.log)
	@echo "picture: $@"

picture-slice: $(BUILD)/pictures/dir_slice.png
picture-top: $(BUILD)/pictures/dir_top.png

floorplan-top: $(TOP_BUILD)/1_floorplan.odb
scan-top: $(TOP_BUILD)/2_scan.odb
pdn-top: $(TOP_BUILD)/3_pdn.odb
place-top: $(TOP_BUILD)/4_place.odb
cts-top: $(TOP_BUILD)/5_cts.odb
grt-top: $(TOP_BUILD)/6_grt.odb
route-top: $(TOP_BUILD)/8_final.odb
gds-top: $(TOP_BUILD)/dir_top.gds

# Both levels to GDS, with the slice's views for the top
layout: gds-slice views-slice gds-top views-top $(SLICE_BUILD)/reports/final_endpoints.tsv $(TOP_BUILD)/reports/final_endpoints.tsv

# The ECO stage and its trials
-include flow/eco.mk
