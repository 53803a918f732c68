# Power intent, slice channels and bump feed points of the routed top, and the prerequisites of make signoff

.PHONY: checks-extra check-upf check-upf-fails check-channels check-channels-fails bump-sources bump-sources-fails ir-map-fails
.PHONY: check-prerequisites check-prerequisites-fails clock-power clock-power-fails handoff-reference-fails

CHECKS_EXTRA_DIR := $(BUILD)/checks_extra
CHECKS_EXTRA_TOP := $(BUILD)/dir_top
CHECKS_EXTRA_SLICE_LEF := $(BUILD)/dir_slice/views/dir_slice.lef

# The layout's files are read as they stand: naming them as prerequisites would let make rerun the layout
require_built = for file in $(1); do test -f $$file || { echo "$(2): FAIL, no $$file"; exit 1; }; done

# Expect a check to fail on each bad case with its own verdict, not a crash: $(1) name, $(2) command
# taking the case as $$case, $(3) cases, $(4) the verdict that it must print
define expect_each_failure
	@mkdir -p $(CHECKS_EXTRA_DIR)
	@for case in $(3); do \
	  log=$(CHECKS_EXTRA_DIR)/$(1)_$$(basename $${case%.*}).log; \
	  if $(2) > $$log 2>&1; then cat $$log; echo "$(1): $$case passed, so the check is broken"; exit 1; fi; \
	  if grep -q 'Traceback' $$log || ! grep -qE '$(4)' $$log; then \
	    cat $$log; echo "$(1): $$case failed without its verdict"; exit 1; fi; \
	  echo "$(1): $$case failed, as it must: $$(grep -m 1 -E '$(4)' $$log)"; \
	done
endef

# Isolation in the UPF against the clamps of the routed netlist
UPF_CELLS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)) \
  models/fakeregfile_128x64.sv models/fakeram7_128x64.sv
UPF_CHECK = python3 scripts/check_upf.py --netlist $(CHECKS_EXTRA_TOP)/8_final.v --rtl rtl/top/dir_top.sv \
  --slice-source rtl/slice/dir_slice.sv --cells $(UPF_CELLS)
UPF_CASES := $(sort $(wildcard tests/cases/upf/*.upf))

check-upf:
	@$(call require_built,$(CHECKS_EXTRA_TOP)/8_final.v,check-upf)
	@$(UPF_CHECK) --upf constraints/dir_top/dir_top.upf

check-upf-fails:
	@$(call require_built,$(CHECKS_EXTRA_TOP)/8_final.v,check-upf-fails)
	$(call expect_each_failure,check-upf-fails,$(UPF_CHECK) --upf $$case,$(UPF_CASES),^check_upf: FAIL [a-z0-9_])

# Channels between the slices of the final DEF
CHANNEL_CASES := tests/cases/channels
CHANNEL_BAD_CASES := $(filter-out %/good.def,$(sort $(wildcard $(CHANNEL_CASES)/*.def)))

check-channels:
	@$(call require_built,$(CHECKS_EXTRA_TOP)/8_final.def $(CHECKS_EXTRA_SLICE_LEF),check-channels)
	@python3 scripts/check_channels.py --def $(CHECKS_EXTRA_TOP)/8_final.def --lef $(CHECKS_EXTRA_SLICE_LEF)

check-channels-fails:
	@python3 scripts/check_channels.py --def $(CHANNEL_CASES)/good.def --lef $(CHANNEL_CASES)/dir_slice.lef
	$(call expect_each_failure,check-channels-fails,python3 scripts/check_channels.py --def $$case \
	  --lef $(CHANNEL_CASES)/dir_slice.lef,$(CHANNEL_BAD_CASES),check_channels: FAIL)

# Feed points of the IR analysis, regenerated and held to the sign-off's copy
BUMP_SOURCES := $(CHECKS_EXTRA_TOP)/reports/dir_top.sources.toml
BUMP_SOURCES_SIGNOFF := signoff/dir_top.sources.toml
BUMP_CASES := tests/cases/bump_sources
BUMP_BAD_CASES := $(filter-out %/good.tsv,$(sort $(wildcard $(BUMP_CASES)/*.tsv)))

bump-sources:
	@$(call require_built,$(CHECKS_EXTRA_TOP)/8_final.def $(CHECKS_EXTRA_TOP)/reports/bump_sites.tsv,bump-sources)
	@python3 scripts/bump_sources.py --def $(CHECKS_EXTRA_TOP)/8_final.def \
	  --sites $(CHECKS_EXTRA_TOP)/reports/bump_sites.tsv --out $(BUMP_SOURCES)
	@if cmp -s $(BUMP_SOURCES) $(BUMP_SOURCES_SIGNOFF); then \
	  echo "bump-sources: $(BUMP_SOURCES) matches $(BUMP_SOURCES_SIGNOFF)"; \
	else \
	  mkdir -p $(CHECKS_EXTRA_DIR); \
	  sed 's/\], \[/],\n[/g' $(BUMP_SOURCES_SIGNOFF) > $(CHECKS_EXTRA_DIR)/sources_signoff.lines; \
	  sed 's/\], \[/],\n[/g' $(BUMP_SOURCES) > $(CHECKS_EXTRA_DIR)/sources_layout.lines; \
	  diff $(CHECKS_EXTRA_DIR)/sources_signoff.lines $(CHECKS_EXTRA_DIR)/sources_layout.lines | cut -c 1-120 | head -n 12; \
	  echo "bump-sources: FAIL, $(BUMP_SOURCES_SIGNOFF) differs from the layout's $(BUMP_SOURCES)"; exit 1; \
	fi

bump-sources-fails:
	@mkdir -p $(CHECKS_EXTRA_DIR)
	@python3 scripts/bump_sources.py --def $(BUMP_CASES)/top.def --sites $(BUMP_CASES)/good.tsv \
	  --out $(CHECKS_EXTRA_DIR)/bump_good.toml
	$(call expect_each_failure,bump-sources-fails,python3 scripts/bump_sources.py --def $(BUMP_CASES)/top.def \
	  --sites $$case --out $(CHECKS_EXTRA_DIR)/bump_case.toml,$(BUMP_BAD_CASES),^bump_sources: .*(strap|cannot be read))

checks-extra: check-upf check-upf-fails check-channels check-channels-fails bump-sources bump-sources-fails ir-map-fails \
  check-prerequisites-fails clock-power clock-power-fails handoff-reference-fails

# The IR map must refuse a voltage file that it cannot read
IR_MAP_CASES := $(sort $(wildcard tests/cases/ir_map/*.csv))

ir-map-fails:
	@$(call require_built,$(CHECKS_EXTRA_TOP)/8_final.def,ir-map-fails)
	$(call expect_each_failure,ir-map-fails,python3 scripts/ir_map.py --net VDD --voltage $$case \
	  --def $(CHECKS_EXTRA_TOP)/8_final.def --limits signoff/dir_top.limits.toml --title case \
	  --out $(CHECKS_EXTRA_DIR)/ir_map_case.png,$(IR_MAP_CASES),^ir_map: FAIL)

# Programs and Python modules that the steps of make signoff call: the installed tools from tools/,
# the sign-off command and what its run logs show it starting, and OpenROAD for the hand-off
# constraints. Debian's essential utilities (sed, grep, cmp, sha256sum and the like) are left out.
PREREQUISITE_PROGRAMS := signoff openroad klayout yosys yosys-abc verilator cc patch flock
PREREQUISITE_PYTHON := python3
PREREQUISITE_MODULES := tkinter tomllib numpy
PREREQUISITE_CHECK = sh scripts/check_prerequisites.sh --python $(PREREQUISITE_PYTHON) \
  $(addprefix --program ,$(PREREQUISITE_TOOLS) $(PREREQUISITE_PROGRAMS)) $(addprefix --module ,$(PREREQUISITE_MODULES))

check-prerequisites:
	@$(PREREQUISITE_CHECK)

# The check must name a module that no interpreter has
PREREQUISITE_MISSING_MODULE := dir_missing_module
PREREQUISITE_MISSING_VERDICT := ^check_prerequisites: FAIL.* no Python module $(PREREQUISITE_MISSING_MODULE) in /

check-prerequisites-fails:
	$(call expect_each_failure,check-prerequisites-fails,$(PREREQUISITE_CHECK) \
	  --module $$case,$(PREREQUISITE_MISSING_MODULE),$(PREREQUISITE_MISSING_VERDICT))

# Clock network power of each level, from its last sign-off power report
CLOCK_POWER := python3 scripts/clock_power.py
CLOCK_POWER_CASES := tests/cases/clock_power

clock-power:
	@for level in dir_slice dir_top; do \
	  $(CLOCK_POWER) --instances $(BUILD)/signoff/$$level/power/instances.tsv \
	    --groups $(BUILD)/signoff/$$level/power/clocks.log --level $$level || exit 1; \
	done

# The sum must refuse a table or group log that it cannot read
clock-power-fails:
	@$(CLOCK_POWER) --instances $(CLOCK_POWER_CASES)/instances.tsv --groups $(CLOCK_POWER_CASES)/clocks.log --level case
	$(call expect_each_failure,clock-power-fails,$(CLOCK_POWER) --instances $$case \
	  --groups $(CLOCK_POWER_CASES)/clocks.log,$(addprefix $(CLOCK_POWER_CASES)/,short_row.tsv unparsed.tsv negative_switching.tsv absent.tsv),^clock_power: FAIL)
	$(call expect_each_failure,clock-power-fails,$(CLOCK_POWER) --instances $(CLOCK_POWER_CASES)/instances.tsv \
	  --groups $$case,$(addprefix $(CLOCK_POWER_CASES)/,missing.log truncated.log unknown_line.log),^clock_power: FAIL)

# The hand-off constraints' reference step must put sign-off's register into a file that names
# another, and refuse each sign-off file that it cannot match, leaving the hand-off file as it was
HANDOFF_REFERENCE := python3 scripts/handoff_reference.py
HANDOFF_REFERENCE_CASES := tests/cases/handoff_reference
HANDOFF_REFERENCE_WORK := $(CHECKS_EXTRA_DIR)/handoff_reference.sdc

handoff-reference-fails:
	@mkdir -p $(CHECKS_EXTRA_DIR)
	@cp $(HANDOFF_REFERENCE_CASES)/handoff.sdc $(HANDOFF_REFERENCE_WORK)
	@$(HANDOFF_REFERENCE) --signoff $(HANDOFF_REFERENCE_CASES)/signoff.sdc --sdc $(HANDOFF_REFERENCE_WORK)
	@test "$$(grep -c -F -- '-reference_pin [get_pins {u_b.q_reg/CLK}]' $(HANDOFF_REFERENCE_WORK))" = 3 && \
	  ! grep -q 'u_a.q_reg' $(HANDOFF_REFERENCE_WORK) || \
	  { echo "handoff-reference-fails: the good case kept another register, so the step is broken"; exit 1; }
	@echo "handoff-reference-fails: the good case took sign-off's register"
	$(call expect_each_failure,handoff-reference-fails,( cp $(HANDOFF_REFERENCE_CASES)/handoff.sdc $(HANDOFF_REFERENCE_WORK); \
	  $(HANDOFF_REFERENCE) --signoff $$case --sdc $(HANDOFF_REFERENCE_WORK); status=$$?; \
	  cmp -s $(HANDOFF_REFERENCE_CASES)/handoff.sdc $(HANDOFF_REFERENCE_WORK) || { echo "rewritten though refused"; exit 0; }; \
	  exit $$status ),$(addprefix $(HANDOFF_REFERENCE_CASES)/,two_registers.sdc other_clock.sdc fewer_delays.sdc unparsed.sdc absent.sdc),^handoff reference: FAIL)
