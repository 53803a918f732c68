# Slice macro columns

# Find each macro's bank and way by its name
set columns {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp $macro_name_pattern [$inst getName] match bank way]} {
    error "macros: [$inst getName] names no bank and way"
  }
  dict lappend columns $bank [list $way $inst]
}
if {[dict size $columns] != $bank_columns} {
  error "macros: [dict size $columns] banks found, $bank_columns expected"
}

# Set the west edge of each column: flush with the core, a channel, the centre, a channel, flush again
set core_west $core_margin
set core_east [expr {$core_margin + $core_width}]
set column_west [list \
  $core_west \
  [expr {$core_west + $macro_width + $channel_width}] \
  [expr {$core_east - 2 * $macro_width - $channel_width}] \
  [expr {$core_east - $macro_width}]]

# Place each bank's ways bottom to top, on sites and on the macro grid
foreach bank [lsort -integer [dict keys $columns]] {
  set ways [lsort -integer -index 0 [dict get $columns $bank]]
  if {[llength $ways] != $way_rows} {
    error "macros: bank $bank has [llength $ways] ways, $way_rows expected"
  }
  set x [lindex $column_west $bank]
  set x [expr {$core_west + floor(($x - $core_west) / $site_width + 0.5) * $site_width}]
  if {$x + $macro_width > $core_east} {
    set x [expr {$x - $site_width}]
  }
  set orientation [lindex $column_orientations $bank]
  set row 0
  foreach item $ways {
    set inst [lindex $item 1]
    set y [expr {$column_bottom + $row * ($macro_height + $column_gap)}]
    incr row
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
  }
  puts [format "macros: bank %d at x %.3f um, %s" $bank $x $orientation]
}

