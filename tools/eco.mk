# Trial synthesis for the ECO stage

# Each trial's RTL is a patched copy of rtl/ in its own build folder, named by its design file, and
# is synthesized by the release's rule into that folder
ECO_SLICE_DIR := $(BUILD)/eco_slice
ECO_TOP_DIR := $(BUILD)/eco_top
ECO_SLICE_CASE := tests/cases/eco_slice
ECO_TOP_CASE := tests/cases/eco_top

# The design files name the copy under build/, which BUILD may move. The lists are expanded late,
# since synth.mk, which reads design files, is included after this file.
eco_files = $(patsubst build/%,$(BUILD)/%,$(call design_files,$(1)))
ECO_SLICE_RTL = $(call eco_files,$(ECO_SLICE_CASE)/design.json)
ECO_TOP_RTL = $(call eco_files,$(ECO_TOP_CASE)/design.json)

$(ECO_SLICE_DIR)/synth/dir_slice/dir_slice.v: SYNTH_DIR := $(ECO_SLICE_DIR)/synth
$(ECO_SLICE_DIR)/synth/dir_slice/dir_slice.v: $(ECO_SLICE_DIR)/rtl.patched constraints/dir_slice/slices_on.sdc \
    tools/synth.tcl tools/synth.mk
	$(call run_synth,dir_slice,constraints/dir_slice/slices_on.sdc,$(CELL_LIBS) $(SRAM_LIB),,$(ECO_SLICE_RTL))

$(ECO_TOP_DIR)/synth/dir_top/dir_top.v: SYNTH_DIR := $(ECO_TOP_DIR)/synth
$(ECO_TOP_DIR)/synth/dir_top/dir_top.v: $(ECO_TOP_DIR)/rtl.patched constraints/dir_top/slices_on.sdc \
    tools/synth.tcl tools/synth.mk
	$(call run_synth,dir_top,constraints/dir_top/slices_on.sdc,$(CELL_LIBS) $(REGFILE_LIB) $(SLICE_VIEW_LIB),dir_slice,$(ECO_TOP_RTL))

eco-synth-slice: $(ECO_SLICE_DIR)/synth/dir_slice/dir_slice.v
eco-synth-top: $(ECO_TOP_DIR)/synth/dir_top/dir_top.v

.PHONY: eco-synth-slice eco-synth-top
