# Top slices and head buffers

set block [ord::get_db_block]

# Place slice k at the k-th place of the row
for {set index 0} {$index < 4} {incr index} {
  set inst [$block findInst u_slice$index]
  if {$inst == "NULL"} {
    error "macros: no instance u_slice$index"
  }
  place_macro -macro_name u_slice$index -location [list [lindex $slice_x $index] $slice_y] -orientation R0
  $inst setPlacementStatus FIRM
}

# Check the channels between the slices
for {set index 1} {$index < 4} {incr index} {
  set channel [expr {[lindex $slice_x $index] - [lindex $slice_x [expr {$index - 1}]] - $slice_width}]
  puts [format "macros: channel %d-%d is %.2f um" [expr {$index - 1}] $index $channel]
  if {$channel > $maximum_channel} {
    error "macros: channel wider than $maximum_channel um"
  }
}

# Place each head buffer above its own slice, east of the slice's centre, in the middle of the north band
set buffer_height [ord::dbu_to_microns [[[ord::get_db] findMaster [lindex $macro_masters 0]] getHeight]]
set buffer_y [snap_up [expr {$slice_y + $slice_height + ($north_band - $buffer_height) / 2}] $macro_grid]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] == $slice_master} {
    continue
  }
  if {![regexp $buffer_name_pattern [$inst getName] match head]} {
    error "macros: [$inst getName] names no head"
  }
  set x [expr {[snap_up [expr {[lindex $slice_x $head] + $slice_width / 2 + $buffer_offset}] $macro_grid] + $buffer_track_shift}]
  place_macro -macro_name [$inst getName] -location [list $x $buffer_y] -orientation $buffer_orientation
  $inst setPlacementStatus FIRM
  puts [format "macros: head %d buffer at %.2f %.2f" $head $x $buffer_y]
}
