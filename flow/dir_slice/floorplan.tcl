# Slice floorplan

source flow/dir_slice/settings.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl

# Read the synthesized netlist
read_verilog $env(NETLIST)
link_design $design
read_checked_constraints $env(SDC_FILES)

# Sum the areas that the outline is set from
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]

# Size the core: the macro columns and the two bands set its height.
# Macros stand on multiples of the macro grid from the die's origin, where the tracks start.
set macro_master [[ord::get_db] findMaster [lindex $macro_masters 0]]
set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]
set row_height 0.27
set site_width 0.054
set column_height [expr {$way_rows * $macro_height + ($way_rows - 1) * $column_gap}]
set column_bottom [expr {ceil(($core_margin + $south_band) / $macro_grid) * $macro_grid}]
set column_top [expr {$column_bottom + $column_height}]
set core_height [expr {ceil(($column_top + $north_band - $core_margin) / $row_height) * $row_height}]
set sized_width [expr {ceil($core_area / $core_height / (2 * $site_width)) * 2 * $site_width}]
set core_width $frozen_core_width
puts [format "floorplan: %.0f%% utilization would give a core %.3f um wide, frozen at %.3f um" \
  [expr {100 * $core_utilization}] $sized_width $core_width]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# Split the width beside the macros into two channels and the centre
set free_width [expr {$core_width - $bank_columns * $macro_width}]
set channel_width [expr {$free_width * $channel_share}]
set centre_width [expr {$free_width - 2 * $channel_width}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, channels %.2f um, centre %.2f um" \
  $cell_area $macro_area $core_width $core_height $channel_width $centre_width]
if {min($channel_width, $centre_width) - 2 * $macro_halo < $minimum_row} {
  error "floorplan: rows in a channel or the centre are shorter than $minimum_row um and would get no taps"
}

# Lay out the die and the rows
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the macros, then the pins
source flow/dir_slice/macros.tcl
source flow/dir_slice/pins.tcl

# Cut rows within the keep-outs and insert taps and end caps
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Check the macros and the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
check_supplies $supply_nets
check_macros $column_orientations

# Record the outline
set report [open $env(BLOCK_BUILD)/reports/floorplan.txt w]
puts $report "cell_area_um2 [format %.2f $cell_area]"
puts $report "macro_area_um2 [format %.2f $macro_area]"
puts $report "core_width_um [format %.3f $core_width]"
puts $report "core_height_um [format %.3f $core_height]"
puts $report "channel_width_um [format %.3f $channel_width]"
puts $report "centre_width_um [format %.3f $centre_width]"
close $report

write_db $env(BLOCK_BUILD)/1_floorplan.odb
