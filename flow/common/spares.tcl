# Spare cell groups

# Tell whether an instance is a spare or one of its tie cells
proc is_spare {inst} {
  return [regexp {^spare_g\d{3}_} [$inst getName]]
}

# Tell whether an instance is a logic cell: a standard cell that is no filler, tap, tie cell,
# clock-tree cell or spare. A clock-tree cell drives a net of type CLOCK.
proc is_logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] != "CORE" || [is_spare $inst]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Read a keep-out, in um, as x and y in database units: one value for both, or two
proc spare_halo {halo_um} {
  set halo_x [ord::microns_to_dbu [lindex $halo_um 0]]
  set halo_y [ord::microns_to_dbu [lindex $halo_um end]]
  return [list $halo_x $halo_y]
}

# Boxes of the regions, in database units: the whole core, or the core's parts north, south, west
# and east of the row that the instances of a master form, grown by its keep-out
proc spare_region_boxes {regions keepouts} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row {}
  foreach {master halo_um joined} $keepouts {
    if {$joined != "row"} {
      continue
    }
    lassign [spare_halo $halo_um] halo_x halo_y
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] != $master} {
        continue
      }
      set box [$inst getBBox]
      set grown [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
      if {$row == {}} {
        set row $grown
      } else {
        lassign $row x0 y0 x1 y1
        lassign $grown a0 b0 a1 b1
        set row [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
      }
    }
  }
  set cx0 [$core xMin]
  set cy0 [$core yMin]
  set cx1 [$core xMax]
  set cy1 [$core yMax]
  set boxes {}
  foreach region $regions {
    if {$region != "core" && $row == {}} {
      error "spares: region $region needs a row of blocks, and none is given"
    }
    lassign $row rx0 ry0 rx1 ry1
    switch $region {
      core {set box [list $cx0 $cy0 $cx1 $cy1]}
      north {set box [list $cx0 $ry1 $cx1 $cy1]}
      south {set box [list $cx0 $cy0 $cx1 $ry0]}
      west {set box [list $cx0 $ry0 $rx0 $ry1]}
      east {set box [list $rx1 $ry0 $cx1 $ry1]}
      default {error "spares: unknown region $region"}
    }
    lassign $box x0 y0 x1 y1
    if {$x1 > $x0 && $y1 > $y0} {
      lappend boxes $region $box
    }
  }
  return $boxes
}

# Boxes that no group may stand in: each macro of the keep-out list grown by its halo, and the
# joined row of blocks
proc spare_keepout_boxes {keepouts} {
  set block [ord::get_db_block]
  set boxes {}
  foreach {master halo_um joined} $keepouts {
    lassign [spare_halo $halo_um] halo_x halo_y
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] != $master} {
        continue
      }
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
  }
  return $boxes
}

# Move a point out of every keep-out box to the nearest edge, a margin beyond it
proc spare_clear_point {x y keepouts margin} {
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
        continue
      }
      set options [list [list [expr {$x0 - $margin}] $y [expr {$x - $x0}]] \
        [list [expr {$x1 + $margin}] $y [expr {$x1 - $x}]] \
        [list $x [expr {$y0 - $margin}] [expr {$y - $y0}]] \
        [list $x [expr {$y1 + $margin}] [expr {$y1 - $y}]]]
      lassign [lindex [lsort -integer -index 2 $options] 0] x y
      set moved 1
    }
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}

# Create one group: its tie cells and nets, then each spare of the mix beside them. Flops take the
# low net on every input, so their clock is stopped and they stay out of shift; gates take the high net.
proc create_spare_group {index x y mix tie_low tie_high row_width} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set prefix [format "spare_g%03d" $index]

  # Make the tie cells and their nets
  set low [odb::dbInst_create $block [$db findMaster $tie_low] ${prefix}_tielo]
  set high [odb::dbInst_create $block [$db findMaster $tie_high] ${prefix}_tiehi]
  set low_net [odb::dbNet_create $block ${prefix}_lo]
  set high_net [odb::dbNet_create $block ${prefix}_hi]
  [$low findITerm L] connect $low_net
  [$high findITerm H] connect $high_net
  set members [list $low $high]

  # Make the spares, every input on a tie net and every output open
  foreach {kind master_name count} $mix {
    set master [$db findMaster $master_name]
    if {$master == "NULL"} {
      error "spares: no master $master_name for $kind"
    }
    for {set number 0} {$number < $count} {incr number} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
      set flop [expr {[$inst findITerm SI] != "NULL"}]
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] == "INPUT" && [lsearch {SIGNAL CLOCK} [$iterm getSigType]] >= 0} {
          $iterm connect [expr {$flop ? $low_net : $high_net}]
        }
      }
      lappend members $inst
    }
  }

  # Keep the gates, tie cells and tie nets. A kept flop stops the tree builder, so flops stay free.
  foreach inst $members {
    if {[$inst findITerm SI] == "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1

  # Lay the group out in short rows from the point, for the legalizer to settle
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set limit [ord::microns_to_dbu $row_width]
  set left [expr {$x - $limit / 2}]
  set at_x $left
  set at_y $y
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    if {$at_x + $width > $left + $limit && $at_x > $left} {
      set at_x $left
      incr at_y $row_height
    }
    spare_place $inst $at_x $at_y $site_width
    incr at_x $width
  }
  return [llength $members]
}

# Put an instance on the row nearest a point, on the site grid, in the row's orientation
proc spare_place {inst x y site_width} {
  set best "NULL"
  set best_distance ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set outside [expr {max(0, [$box xMin] - $x, $x - [$box xMax] + [[$inst getMaster] getWidth])}]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y) + $outside}]
    if {$best_distance == "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best == "NULL"} {
    error "spares: no row for [$inst getName]"
  }
  set box [$best getBBox]
  set x [expr {max([$box xMin], min($x, [$box xMax] - [[$inst getMaster] getWidth]))}]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
  $inst setOrient [$best getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus PLACED
}

# Insert a spare group in each square of about the pitch over the regions, where the logic is,
# and return the number of groups
proc insert_spare_groups {mix pitch_um minimum regions keepouts tie_low tie_high row_width} {
  set block [ord::get_db_block]
  set pitch [ord::microns_to_dbu $pitch_um]
  set region_boxes [spare_region_boxes $regions $keepouts]
  set keepout_boxes [spare_keepout_boxes $keepouts]

  # Count logic cells into the squares of each region, every square empty at first
  set squares [dict create]
  foreach {region box} $region_boxes {
    lassign $box x0 y0 x1 y1
    set columns [expr {max(1, int(ceil(double($x1 - $x0) / $pitch)))}]
    set rows [expr {max(1, int(ceil(double($y1 - $y0) / $pitch)))}]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set centre_x [expr {$x0 + ($x1 - $x0) * (2 * $column + 1) / (2 * $columns)}]
        set centre_y [expr {$y0 + ($y1 - $y0) * (2 * $row + 1) / (2 * $rows)}]
        dict set squares [list $region $row $column] [list 0 0 0 $centre_x $centre_y]
      }
    }
  }
  set logic 0
  foreach inst [$block getInsts] {
    if {![is_logic_cell $inst]} {
      continue
    }
    incr logic
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach {region box} $region_boxes {
      lassign $box x0 y0 x1 y1
      if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
        continue
      }
      set columns [expr {max(1, int(ceil(double($x1 - $x0) / $pitch)))}]
      set rows [expr {max(1, int(ceil(double($y1 - $y0) / $pitch)))}]
      set column [expr {min($columns - 1, int(double($x - $x0) * $columns / ($x1 - $x0)))}]
      set row [expr {min($rows - 1, int(double($y - $y0) * $rows / ($y1 - $y0)))}]
      set key [list $region $row $column]
      lassign [dict get $squares $key] count sum_x sum_y centre_x centre_y
      dict set squares $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}] $centre_x $centre_y]
      break
    }
  }

  # Place a group in each square, south to north and west to east: at the centre of its logic
  # where it holds enough, else at its own centre unless a keep-out covers that. Cells that later
  # stages add in a square that is empty now, such as port buffers, then still find a spare.
  set index 0
  set cells 0
  set margin [ord::microns_to_dbu 0.6]
  foreach key [lsort -index 2 -integer [lsort -index 1 -integer [dict keys $squares]]] {
    lassign [dict get $squares $key] count sum_x sum_y centre_x centre_y
    if {$count >= $minimum} {
      set x [expr {$sum_x / $count}]
      set y [expr {$sum_y / $count}]
    } elseif {[spare_clear_point $centre_x $centre_y $keepout_boxes 0] == [list $centre_x $centre_y]} {
      set x $centre_x
      set y $centre_y
    } else {
      continue
    }
    lassign [spare_clear_point $x $y $keepout_boxes $margin] x y
    incr cells [create_spare_group $index $x $y $mix $tie_low $tie_high $row_width]
    incr index
  }
  set spares [expr {$cells - 2 * $index}]
  puts [format "spares: %d groups of %d spares at a pitch of %.1f um, %.2f%% of %d logic cells" \
    $index [expr {$spares / max(1, $index)}] $pitch_um [expr {100.0 * $spares / max(1, $logic)}] $logic]
  return $index
}

# Write each spare's name and master, which the spare report holds the routed layout to
proc write_spare_list {file} {
  set channel [open $file w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_g\d{3}_\w+_\d+$} [$inst getName]]} {
      puts $channel "[$inst getName] [[$inst getMaster] getName]"
      incr count
    }
  }
  close $channel
  puts "spares: $count spares listed in $file"
}
