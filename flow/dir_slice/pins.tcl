# Slice pins

# Collect the ports of each edge by name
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

# Keep the link ports on the north edge and the memory channel on the south
clear_io_pin_constraints
set_io_pin_constraint -pin_names [ports_matching $north_pins] -region top:*
set_io_pin_constraint -pin_names [ports_matching $south_pins] -region bottom:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.16
