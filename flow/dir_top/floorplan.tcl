# Top floorplan

source flow/dir_top/settings.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl

# Read the synthesized netlist
read_verilog $env(NETLIST)
link_design $design
read_checked_constraints $env(SDC_FILES)

# Snap a length up to a grid
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Place the slice row: the west block, then each slice on the macro grid with a channel before the next
set slice [[ord::get_db] findMaster $slice_master]
set slice_width [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]
set slice_y [snap_up [expr {$core_margin + $south_strip}] $macro_grid]
set slice_x {}
set x [expr {$core_margin + $west_block}]
for {set index 0} {$index < 4} {incr index} {
  set x [snap_up $x $macro_grid]
  lappend slice_x $x
  set x [expr {$x + $slice_width + $slice_channel}]
}

# Size the core: the row sets its width, the south strip, a slice and the north band its height
set site_width 0.054
set row_height 0.27
set row_width [snap_up [expr {[lindex $slice_x 3] + $slice_width - $core_margin}] $site_width]
set row_height_needed [snap_up [expr {$slice_y + $slice_height + $north_band - $core_margin}] $row_height]

# Keep the frozen outline; stop if the slice row and its bands no longer fit in it
if {$row_width > $frozen_core_width + 1e-6 || $row_height_needed > $frozen_core_height + 1e-6} {
  error [format "floorplan: the slice row needs a core of %.3f x %.3f um, more than the frozen %.3f x %.3f um" \
    $row_width $row_height_needed $frozen_core_width $frozen_core_height]
}
set core_width $frozen_core_width
set core_height $frozen_core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: core %.2f x %.2f um, slices at x %s" $core_width $core_height $slice_x]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the slices and head buffers, then the pins
source flow/dir_top/macros.tcl
source flow/dir_top/pins.tcl

# Cut rows in the keep-outs and insert taps and end caps
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $slice_halo \
  -halo_width_y $buffer_halo

# Connect the slices to VDD_DIR, the top's own cells to VDD, all to VSS
add_global_connection -net VDD_DIR -inst_pattern {u_slice.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
check_supplies $supply_nets
for {set index 0} {$index < 4} {incr index} {
  set supply [[[[ord::get_db_block] findInst u_slice$index] findITerm VDD] getNet]
  if {[$supply getName] != "VDD_DIR"} {
    error "supply: u_slice$index is on [$supply getName], not VDD_DIR"
  }
}
check_macros {R0}

write_db $env(BLOCK_BUILD)/1_floorplan.odb
