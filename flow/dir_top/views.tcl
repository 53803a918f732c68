# Top abstract and timing view of one corner

set timing_corners [list $env(VIEW_CORNER)]
source flow/dir_top/settings.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl

# Read the routed top, whose slices link to their views of this corner
read_db $env(BLOCK_BUILD)/8_final.odb
set ::clock_tree_built 1
read_checked_constraints $env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $env(BLOCK_BUILD)/8_final.spef

# Write the timing model of this corner alone. With several corners loaded, every model gets the
# slow clock-to-output, and the constraints carry no driving cell, which the model would count
# into every arc from the clock port.
set tag [dict get $corner_tags $env(VIEW_CORNER)]
set views $env(BLOCK_BUILD)/views
file mkdir $views
write_timing_model -library_name ${design}_$tag $views/${design}_$tag.lib.part

# Write the abstract once, from the slow session. The supply mesh fills M8 and M9, so every layer
# is blocked over the block.
if {$env(VIEW_CORNER) == "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef.part
  file rename -force $views/$design.lef.part $views/$design.lef
}
file rename -force $views/${design}_$tag.lib.part $views/${design}_$tag.lib
