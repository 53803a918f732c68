# Top pins

# Collect ports by name
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Put each head above its own slice and each memory channel under it, the rest on the west edge
clear_io_pin_constraints
for {set index 0} {$index < 4} {incr index} {
  set x0 [lindex $slice_x $index]
  set x1 [expr {$x0 + $slice_width}]
  set_io_pin_constraint -pin_names [ports_matching head${index}_*] -region top:$x0-$x1
  set_io_pin_constraint -pin_names [ports_matching mem${index}_*] -region bottom:$x0-$x1
}
set_io_pin_constraint -pin_names [ports_matching $west_pins] -region left:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.16
