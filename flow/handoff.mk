# Hand-off views and package

.PHONY: views-top handoff

# The constraints that the top's timing views are written from, without the driving cells, as
# for the slice
$(TOP_BUILD)/views/views.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	@grep -v '^[[:space:]]*set_driving_cell' $< > $@

# Abstract and timing views of the top, one corner a session, each linked to the slice's view of
# that corner
$(TOP_BUILD)/views.inputs: flow/dir_top/views.tcl FORCE
	$(hash_inputs)

TOP_FINAL_VIEWS := $(TOP_BUILD)/views/dir_top.lef $(foreach tag,SS TT FF,$(TOP_BUILD)/views/dir_top_$(tag).lib)

$(TOP_FINAL_VIEWS) &: $(TOP_BUILD)/8_final.odb $(TOP_BUILD)/8_final.spef $(SLICE_FINAL_VIEWS) \
    $(TOP_BUILD)/views/views.sdc $(TOP_BUILD)/views.inputs
	@for corner in slow typical fast; do \
	  echo "top views at the $$corner corner"; \
	  VIEW_CORNER=$$corner VIEW_SDC=$(TOP_BUILD)/views/views.sdc $(TOP_ENV) \
	    $(call pnr_run,flow/dir_top/views.tcl,$(TOP_BUILD)/logs/9_views_$$corner.log) || exit 1; \
	done

views-top: $(TOP_FINAL_VIEWS)

# The package for chip integration. The layout's outputs are read as they stand, as for flat
# timing: naming them as prerequisites would let make rerun the layout for a copy.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_LEVELS := dir_top dir_slice
HANDOFF_MODES := slices_on slices_off scan_shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_SESSIONS := 4

HANDOFF_SOURCE.dir_top.gds := $(TOP_BUILD)/dir_top.gds
HANDOFF_SOURCE.dir_top.lef := $(TOP_BUILD)/views/dir_top.lef
HANDOFF_SOURCE.dir_top.v := $(TOP_BUILD)/8_final.v
HANDOFF_SOURCE.dir_top.spef := $(BUILD)/signoff/dir_top/parasitics/SS.spef
HANDOFF_SOURCE.dir_top.upf := constraints/dir_top/dir_top.upf
HANDOFF_SOURCE.dir_slice.gds := $(SLICE_BUILD)/views/dir_slice.gds
HANDOFF_SOURCE.dir_slice.lef := $(SLICE_BUILD)/views/dir_slice.lef
HANDOFF_SOURCE.dir_slice.v := $(SLICE_BUILD)/8_final.v
HANDOFF_SOURCE.dir_slice.spef := $(BUILD)/signoff/dir_slice/parasitics/SS.spef
$(foreach tag,$(HANDOFF_CORNERS),$(eval HANDOFF_SOURCE.dir_top_$(tag).lib := $(TOP_BUILD)/views/dir_top_$(tag).lib))
$(foreach tag,$(HANDOFF_CORNERS),$(eval HANDOFF_SOURCE.dir_slice_$(tag).lib := $(SLICE_BUILD)/views/dir_slice_$(tag).lib))

HANDOFF_COPIED := $(addprefix $(HANDOFF)/,dir_top.gds dir_top.lef $(foreach tag,$(HANDOFF_CORNERS),dir_top_$(tag).lib) \
  dir_top.v dir_top.spef dir_top.upf dir_slice.gds dir_slice.lef $(foreach tag,$(HANDOFF_CORNERS),dir_slice_$(tag).lib) \
  dir_slice.v dir_slice.spef)
HANDOFF_SDC_FILES := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach tag,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(mode)_$(tag).sdc)))
HANDOFF_PICTURES := $(HANDOFF)/ir_VDD.png $(HANDOFF)/ir_VDD_DIR.png

HANDOFF_FILES := $(filter $(HANDOFF)/dir_top%,$(HANDOFF_COPIED) $(HANDOFF_SDC_FILES)) \
  $(filter $(HANDOFF)/dir_slice%,$(HANDOFF_COPIED) $(HANDOFF_SDC_FILES)) $(HANDOFF_PICTURES)

# Copy a file when it differs from its source, and stop when the build has none. A date check
# would keep a stale copy when the source moves to an older file. The parasitics are sign-off's
# own extraction of the routed database, so they exist only after a sign-off run.
$(HANDOFF_COPIED): FORCE
	@source=$(HANDOFF_SOURCE.$(@F)); \
	test -f $$source || { echo "handoff: FAIL, no $$source for $(@F)$(if $(filter %.spef,$(@F)), (sign-off has not extracted this level))"; exit 1; }; \
	if ! cmp -s $$source $@; then \
	  mkdir -p $(@D) && cp $$source $@.part && mv $@.part $@ && echo "handoff: $(@F) from $$source"; \
	fi

$(HANDOFF)/ir_VDD.png: $(BUILD)/pictures/ir_VDD.png
$(HANDOFF)/ir_VDD_DIR.png: $(BUILD)/pictures/ir_VDD_DIR.png

$(HANDOFF_PICTURES):
	@mkdir -p $(@D)
	@cp $< $@.part
	@mv $@.part $@
	@echo "handoff: $(@F) from $<"

# Fingerprint each level's routed database and sign-off's parasitics of it, so that the
# constraints are written again only when any of them changes,
# and the constraints as its timing sessions held them, whose reference registers the files take
handoff_signoff_sdc = $(BUILD)/signoff/$(1)/timing/$(2)/$(3)/effective.sdc
handoff_signoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach tag,$(HANDOFF_CORNERS),$(call handoff_signoff_sdc,$(1),$(mode),$(tag))))
HANDOFF_LAYOUT.dir_top := $(TOP_BUILD)/8_final.odb $(TOP_BUILD)/8_final.def $(HANDOFF_SOURCE.dir_top.spef) $(SLICE_FINAL_VIEWS) \
  $(call handoff_signoff_sdcs,dir_top)
HANDOFF_LAYOUT.dir_slice := $(SLICE_BUILD)/8_final.odb $(SLICE_BUILD)/8_final.def $(HANDOFF_SOURCE.dir_slice.spef) \
  $(call handoff_signoff_sdcs,dir_slice)

$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/$(level).layout): FORCE
	@mkdir -p $(@D)
	@for file in $(HANDOFF_LAYOUT.$(basename $(@F))); do \
	  test -f $$file || { echo "handoff: FAIL, no $$file"; exit 1; }; \
	done
	@sha256sum $(HANDOFF_LAYOUT.$(basename $(@F))) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "handoff: new layout of $(basename $(@F))"; fi

# Write each level's constraints by mode and corner, each from a session that has read that corner
# alone, sign-off's parasitics and the project's constraints, as sign-off does. The port budgets
# then stand as numbers against the register that sign-off picked at that corner, and the package
# needs no procedure of the sign-off installation. A file with anything but plain SDC stops the build.
# The functional modes run in OpenROAD, the timer that sign-off uses, whose body of the budget
# procedure ranks the registers as sign-off does; the layout tool's body picked another register of
# nearly equal clock arrival at the top's FF corner, which moved setup by 1.6 ps. The scan mode runs
# in the layout tool: OpenROAD passes no clock through a clock gate whose scan enable is held at 1,
# so in scan_shift it saw 1,263 of the slice's 6,336 registers and took their mean (354.6 ps at SS,
# against sign-off's 345.7), while sign-off and the layout tool time every register (record "make
# signoff, fifth run from a clean clone").
# Either session then picks the register nearest the mean again, and where many lie within a
# picosecond of it the pick can differ from sign-off's: the layout tool's picks in scan_shift moved
# the slice's setup at TT by 1.29 ps (record "make signoff, sixth run from a clean clone"). So each
# file then takes, for every clock, the reference register that sign-off's timing session of that
# mode and corner named in the constraints as it held them, and stops where the two files differ
# in anything but that register.
HANDOFF_BUILD.dir_top := $(TOP_BUILD)
HANDOFF_BUILD.dir_slice := $(SLICE_BUILD)
HANDOFF_SDC_INPUTS := scripts/handoff_sdc.tcl scripts/handoff_reference.py scripts/handoff_check_sdc.py flow/common/setup.tcl
HANDOFF_LAYOUT_TOOL_MODES := scan_shift
HANDOFF_TIMER := openroad -no_splash -threads 1 -exit

# The session of one level, mode and corner, into its log
handoff_sdc_session = $(if $(filter $(2),$(HANDOFF_LAYOUT_TOOL_MODES)),\
  HANDOFF_LAYOUT=$(HANDOFF_BUILD.$(1))/8_final.odb $(call pnr_run,scripts/handoff_sdc.tcl,$(3)),\
  HANDOFF_LAYOUT=$(HANDOFF_BUILD.$(1))/8_final.def $(HANDOFF_TIMER) scripts/handoff_sdc.tcl > $(3) 2>&1 || \
  { tail -n 25 $(3); exit 1; })

define handoff_sdc_rule
$(HANDOFF)/$(1)_$(2)_$(3).sdc: constraints/$(1)/$(2).sdc flow/$(1)/settings.tcl $(HANDOFF_SDC_INPUTS) $(HANDOFF_WORK)/$(1).layout
	@mkdir -p $$(@D) $(HANDOFF_WORK)/sdc $(HANDOFF_WORK)/logs
	@echo "handoff: writing $$(@F) from constraints/$(1)/$(2).sdc at $(3)"
	@HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
	  HANDOFF_SPEF=$(HANDOFF_SOURCE.$(1).spef) HANDOFF_SDC=$(HANDOFF_WORK)/sdc/$$(@F) SLICE_VIEWS=$(SLICE_BUILD)/views \
	  $$(call handoff_sdc_session,$(1),$(2),$(HANDOFF_WORK)/logs/sdc_$(1)_$(2)_$(3).log)
	@python3 scripts/handoff_reference.py --signoff $(call handoff_signoff_sdc,$(1),$(2),$(3)) --sdc $(HANDOFF_WORK)/sdc/$$(@F)
	@python3 scripts/handoff_check_sdc.py $(HANDOFF_WORK)/sdc/$$(@F)
	@cp $(HANDOFF_WORK)/sdc/$$(@F) $$@.part
	@mv $$@.part $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach tag,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(tag))))))

# One thread a session, the sessions side by side
$(HANDOFF_SDC_FILES): PNR_THREADS := 1

.PHONY: handoff-sdc check-handoff check-handoff-fails
handoff-sdc:
	@$(MAKE) --no-print-directory -j $(HANDOFF_SESSIONS) $(HANDOFF_SDC_FILES)

# Describe each file of the package, marking what rests on the kit's SRAM models as an estimate
HANDOFF_ESTIMATE := estimate, since the SRAM timing comes from the kit's abstract fakeram and fakeregfile models
define handoff_describe
describe() { \
  name=$${1%.*}; \
  case $$1 in \
    dir_top.gds) echo "layout of dir_top with the slice layout merged, SRAMs as empty cells since the kit has no layout of them";; \
    *.gds) echo "layout of $$name, SRAMs as empty cells since the kit has no layout of them";; \
    *.lef) echo "abstract of $$name with its pins and blockages";; \
    *.lib) echo "timing model of $${name%_*} at the $${name##*_} corner, $(HANDOFF_ESTIMATE)";; \
    *.v) echo "routed netlist of $$name";; \
    *.spef) echo "parasitics of $$name that sign-off extracted from the routed database, one set for every corner";; \
    *.upf) echo "power intent of the top and its switched slices";; \
    *.sdc) level=$${name#dir_}; level=dir_$${level%%_*}; mode=$${name#$${level}_}; \
      echo "constraints of $$level in mode $${mode%_*} at the $${name##*_} corner, port budgets as numbers against the register that sign-off picked at that corner, derates and uncertainty as signed off, $(HANDOFF_ESTIMATE)";; \
    ir_*.png) echo "static IR drop map of $${name#ir_} at peak power, estimate from the estimated SRAM and buffer power";; \
    *) echo "undescribed"; return 1;; \
  esac; \
}
endef

# List each file with its size in bytes, its SHA-256 and what it is, after removing any file that
# the list no longer names
$(HANDOFF)/MANIFEST.tsv: $(HANDOFF_FILES)
	@for file in $(HANDOFF)/*; do \
	  case " $(notdir $(HANDOFF_FILES)) MANIFEST.tsv " in \
	    *" $${file##*/} "*) ;; \
	    *) echo "handoff: removed $${file##*/}, which the package no longer holds"; rm -f "$$file";; \
	  esac; \
	done
	@$(handoff_describe); \
	{ printf 'file\tbytes\tsha256\tdescription\n'; \
	  for file in $(HANDOFF_FILES); do \
	    printf '%s\t%s\t%s\t%s\n' "$${file##*/}" "$$(stat -c %s $$file)" "$$(sha256sum $$file | cut -d ' ' -f 1)" \
	      "$$(describe $${file##*/})" || exit 1; \
	  done; } > $@.part
	@mv $@.part $@
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF), listed in $(@F)"

handoff:
	@$(MAKE) --no-print-directory handoff-sdc
	@$(MAKE) --no-print-directory $(HANDOFF)/MANIFEST.tsv

# Read the package back as an integrator would: one session a level, mode and corner, with nothing
# but the package and the kit's standard cell and SRAM views, each with its own corner's
# constraints, compared with sign-off's figures
HANDOFF_READBACK := $(HANDOFF_WORK)/readback
HANDOFF_CHECK_CORNERS := SS TT FF

# Every corner is held to 1 ps. TT was listed and not judged while the layout tool wrote the
# functional modes' files, whose register for the top's port budgets tied with sign-off's pick at TT
HANDOFF_JUDGED_CORNERS := SS TT FF
HANDOFF_READBACK_REPORTS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_READBACK)/$(level)_$(mode)_$(corner).rpt)))

# Run one session into its report
handoff_readback = HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_PACKAGE=$(4) HANDOFF_REPORT=$(5) \
  $(call pnr_exec,scripts/handoff_readback.tcl,$(5:.rpt=.log))

# A session that fails leaves no report, which the comparison counts as a failure, so every session runs
define handoff_readback_rule
$(HANDOFF_READBACK)/$(1)_$(2)_$(3).rpt: FORCE
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "handoff read-back: $(1) $(2) at $(3) started"
	@$$(call handoff_readback,$(1),$(2),$(3),$(HANDOFF),$$@); \
	echo "handoff read-back: $(1) $(2) at $(3) ended with status $$$$?, $$$$(grep -h '^readback:' $$@ 2>/dev/null || tail -n 1 $$(@:.rpt=.log))"
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),\
  $(eval $(call handoff_readback_rule,$(level),$(mode),$(corner))))))

$(HANDOFF_READBACK_REPORTS): PNR_THREADS := 1

check-handoff:
	@test -f $(HANDOFF)/MANIFEST.tsv || { echo "handoff read-back: FAIL, no package in $(HANDOFF)"; exit 1; }
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(HANDOFF_SESSIONS) $(HANDOFF_READBACK_REPORTS); \
	echo "handoff read-back: $(words $(HANDOFF_READBACK_REPORTS)) sessions in $$(( $$(date +%s) - start )) s"
	@python3 scripts/handoff_compare.py --reports $(HANDOFF_READBACK) --modes $(HANDOFF_MODES) \
	  --corners $(HANDOFF_CHECK_CORNERS) --judged $(HANDOFF_JUDGED_CORNERS) --table $(HANDOFF_WORK)/readback.txt \
	  --signoff $(foreach level,$(HANDOFF_LEVELS),$(level)=$(BUILD)/signoff/$(level)/report.json)

# The check must pass the package's own slice against its own read-back figures, and fail each
# package that a test case breaks, with the fault named in its folder
HANDOFF_CASES := tests/cases/handoff
HANDOFF_BAD_CASES := input_delay_50ps missing_spef
HANDOFF_CASE_WORK := $(HANDOFF_WORK)/cases

check-handoff-fails:
	@for file in dir_slice.v dir_slice.spef dir_slice_slices_on_SS.sdc; do \
	  test -f $(HANDOFF)/$$file || { echo "handoff read-back: FAIL, no $(HANDOFF)/$$file"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_CASE_WORK)
	@mkdir -p $(HANDOFF_CASE_WORK)/good
	@echo "handoff read-back: good package, dir_slice slices_on at SS"
	@$(call handoff_readback,dir_slice,slices_on,SS,$(HANDOFF),$(HANDOFF_CASE_WORK)/good/dir_slice_slices_on_SS.rpt) || \
	  { tail -n 5 $(HANDOFF_CASE_WORK)/good/dir_slice_slices_on_SS.log; exit 1; }
	@python3 scripts/handoff_compare.py --reports $(HANDOFF_CASE_WORK)/good --modes slices_on --corners SS \
	  --signoff dir_slice=- --write-figures $(HANDOFF_CASE_WORK)/good/figures.json
	@python3 scripts/handoff_compare.py --reports $(HANDOFF_CASE_WORK)/good --modes slices_on --corners SS \
	  --signoff dir_slice=$(HANDOFF_CASE_WORK)/good/figures.json > $(HANDOFF_CASE_WORK)/good.log 2>&1 || \
	  { cat $(HANDOFF_CASE_WORK)/good.log; echo "handoff read-back: the good case failed, so the check is broken"; exit 1; }
	@echo "handoff read-back: good case passed"
	@for case in $(HANDOFF_BAD_CASES); do \
	  package=$(HANDOFF_CASE_WORK)/$$case; mkdir -p $$package; \
	  for file in dir_slice.v dir_slice.spef; do \
	    grep -qx $$file $(HANDOFF_CASES)/$$case/omit 2>/dev/null || ln -s $(abspath $(HANDOFF))/$$file $$package/$$file; \
	  done; \
	  sed -f $(HANDOFF_CASES)/$$case/edit.sed $(HANDOFF)/dir_slice_slices_on_SS.sdc > $$package/dir_slice_slices_on_SS.sdc; \
	  echo "handoff read-back: $$case, dir_slice slices_on at SS"; \
	  $(call handoff_readback,dir_slice,slices_on,SS,$$package,$$package/dir_slice_slices_on_SS.rpt); \
	  if python3 scripts/handoff_compare.py --reports $$package --modes slices_on --corners SS \
	    --signoff dir_slice=$(HANDOFF_CASE_WORK)/good/figures.json > $$package.log 2>&1; then \
	    cat $$package.log; echo "handoff read-back: $$case passed, so the check is broken"; exit 1; fi; \
	  grep -E '^(dir_slice|handoff read-back: FAIL)' $$package.log | head -n 4; \
	  grep -qF -f $(HANDOFF_CASES)/$$case/expected_fault $$package.log || \
	    { echo "handoff read-back: $$case failed without its own fault"; exit 1; }; \
	  echo "handoff read-back: $$case failed, as it must"; \
	done

# IR drop maps from the last whole sign-off run of each level. VDD_DIR stacks each slice's own map
# on the top's drop at that slice. The voltage files are read as they stand, so that make never
# starts a sign-off run for a picture.
IR_TOP := $(BUILD)/signoff/dir_top/ir
IR_SLICE := $(BUILD)/signoff/dir_slice/ir

.PHONY: pictures-ir
pictures-ir: $(BUILD)/pictures/ir_VDD.png $(BUILD)/pictures/ir_VDD_DIR.png

$(BUILD)/pictures/ir_VDD.png: scripts/ir_map.py FORCE
	@mkdir -p $(@D)
	@python3 scripts/ir_map.py --net VDD --voltage $(IR_TOP)/VDD.voltage.csv --def $(TOP_BUILD)/8_final.def \
	  --limits signoff/dir_top.limits.toml --title "dir_top VDD, static drop at peak power" --out $@

$(BUILD)/pictures/ir_VDD_DIR.png: scripts/ir_map.py FORCE
	@mkdir -p $(@D)
	@python3 scripts/ir_map.py --net VDD_DIR --voltage $(IR_TOP)/VDD_DIR.voltage.csv --def $(TOP_BUILD)/8_final.def \
	  --limits signoff/dir_top.limits.toml --slice-voltage $(IR_SLICE)/VDD.voltage.csv \
	  --slice-limits signoff/dir_slice.limits.toml \
	  --title "VDD_DIR, top grid and each slice's own grid, static drop at peak power" --out $@
