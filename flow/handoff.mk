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

# The package for chip integration: each file copied under its hand-off name
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := slices_on slices_off scan_shift
HANDOFF_CORNERS := SS TT FF

$(HANDOFF)/dir_top.gds: $(TOP_BUILD)/dir_top.gds
$(HANDOFF)/dir_top.lef: $(TOP_BUILD)/views/dir_top.lef
$(HANDOFF)/dir_top.v: $(TOP_BUILD)/8_final.v
$(HANDOFF)/dir_top.spef: $(TOP_BUILD)/8_final.spef
$(HANDOFF)/dir_top.upf: constraints/dir_top/dir_top.upf
$(HANDOFF)/dir_slice.gds: $(SLICE_BUILD)/views/dir_slice.gds
$(HANDOFF)/dir_slice.lef: $(SLICE_BUILD)/views/dir_slice.lef
$(HANDOFF)/dir_slice.v: $(SLICE_BUILD)/8_final.v
$(HANDOFF)/dir_slice.spef: $(SLICE_BUILD)/8_final.spef
$(HANDOFF)/ir_VDD.png: $(BUILD)/pictures/ir_VDD.png
$(HANDOFF)/ir_VDD_DIR.png: $(BUILD)/pictures/ir_VDD_DIR.png

$(foreach tag,$(HANDOFF_CORNERS),$(eval $(HANDOFF)/dir_top_$(tag).lib: $(TOP_BUILD)/views/dir_top_$(tag).lib))
$(foreach tag,$(HANDOFF_CORNERS),$(eval $(HANDOFF)/dir_slice_$(tag).lib: $(SLICE_BUILD)/views/dir_slice_$(tag).lib))
$(foreach mode,$(HANDOFF_MODES),$(eval $(HANDOFF)/dir_top_$(mode).sdc: constraints/dir_top/$(mode).sdc))

HANDOFF_FILES := $(addprefix $(HANDOFF)/,dir_top.gds dir_top.lef $(foreach tag,$(HANDOFF_CORNERS),dir_top_$(tag).lib) \
  dir_top.v dir_top.spef $(foreach mode,$(HANDOFF_MODES),dir_top_$(mode).sdc) dir_top.upf \
  dir_slice.gds dir_slice.lef $(foreach tag,$(HANDOFF_CORNERS),dir_slice_$(tag).lib) dir_slice.v dir_slice.spef \
  ir_VDD.png ir_VDD_DIR.png)

$(HANDOFF_FILES):
	@mkdir -p $(@D)
	@cp $< $@.part
	@mv $@.part $@
	@echo "handoff: $(@F) from $<"

# List each file with its size in bytes and its SHA-256, after removing any file that the list
# no longer names
$(HANDOFF)/MANIFEST.tsv: $(HANDOFF_FILES)
	@for file in $(HANDOFF)/*; do \
	  case " $(notdir $(HANDOFF_FILES)) MANIFEST.tsv " in \
	    *" $${file##*/} "*) ;; \
	    *) echo "handoff: removed $${file##*/}, which the package no longer holds"; rm -f "$$file";; \
	  esac; \
	done
	@{ printf 'file\tbytes\tsha256\n'; \
	  for file in $(HANDOFF_FILES); do \
	    printf '%s\t%s\t%s\n' "$${file##*/}" "$$(stat -c %s $$file)" "$$(sha256sum $$file | cut -d ' ' -f 1)"; \
	  done; } > $@.part
	@mv $@.part $@
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF), listed in $(@F)"

handoff: $(HANDOFF)/MANIFEST.tsv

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
