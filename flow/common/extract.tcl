# Extraction of a routed level

# This runs in OpenROAD itself, whose extraction with the kit's rules gives the capacitances that
# sign-off times with. The layout tool's own extraction reads long clock nets up to 18% lighter,
# which clocked the slices about 16 ps later in sign-off than in the flow (record "Flow timing on
# sign-off's parasitics").
set platform $env(FLOW_HOME)/platforms/asap7

# Read the technology, the cells, the level's macros and blocks, then the routed DEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $env(EXTRACT_DEF)

# Give each via layer the kit's resistance, which the technology LEF leaves at 0. The platform
# states it in kilohms for the timer; the extraction takes ohms.
set vias 0
set rc_file [open $platform/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr vias
  }
}
close $rc_file
if {$vias == 0} {
  error "extract: no via resistance found in the platform's RC settings"
}

# Extract and write the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $env(EXTRACT_SPEF).part
file rename -force $env(EXTRACT_SPEF).part $env(EXTRACT_SPEF)
