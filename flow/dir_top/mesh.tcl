# Top supply mesh on M7, M8 and M9

# Power straps carry VDD_DIR over the slice row and VDD elsewhere; ground straps are VSS throughout,
# which also joins the slices' ground to the top's in metal
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set first_slice [[$block findInst u_slice0] getBBox]
set last_slice [[$block findInst u_slice3] getBBox]
set row [list [$first_slice xMin] [$first_slice yMin] [$last_slice xMax] [$last_slice yMax]]
set split_gap [ord::microns_to_dbu $mesh_split_gap]
set pin_layer M9

# Draw one strap as a special wire of its net; on the top layer it is also a pin, where the bumps land
proc add_strap {net_name layer_name x0 y0 x1 y1} {
  global pin_layer
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 STRIPE
  if {$layer_name == $pin_layer} {
    set bterm [$block findBTerm $net_name]
    if {$bterm == "NULL"} {
      set bterm [odb::dbBTerm_create $net $net_name]
      $bterm setIoType INOUT
      $bterm setSigType [$net getSigType]
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
  }
}

# Cut a power strap into VDD and VDD_DIR pieces where it enters and leaves the slice row. A vertical
# strap under a VDD bump over the row stays VDD from the south edge up to the bump's top edge.
proc add_power_strap {layer_name vertical position half_width} {
  global row core split_gap feed_pads
  lassign $row row_x0 row_y0 row_x1 row_y1
  if {$vertical} {
    set low [$core yMin]
    set high [$core yMax]
    set inside [expr {$position - $half_width >= $row_x0 && $position + $half_width <= $row_x1}]
    set enter $row_y0
    set leave $row_y1
  } else {
    set low [$core xMin]
    set high [$core xMax]
    set inside [expr {$position - $half_width >= $row_y0 && $position + $half_width <= $row_y1}]
    set enter $row_x0
    set leave $row_x1
  }
  if {$vertical} {
    foreach {pad_x0 pad_x1 pad_y1} $feed_pads {
      if {$inside && $position + $half_width > $pad_x0 && $position - $half_width < $pad_x1} {
        set enter [expr {$pad_y1 + $split_gap}]
      }
    }
  }
  set pieces [list VDD $low $high]
  if {$inside} {
    set pieces [list VDD $low [expr {$enter - $split_gap}] VDD_DIR $enter $leave VDD [expr {$leave + $split_gap}] $high]
  }
  foreach {net start end} $pieces {
    if {$end - $start < 2 * $half_width} {
      continue
    }
    if {$vertical} {
      add_strap $net $layer_name [expr {$position - $half_width}] $start [expr {$position + $half_width}] $end
    } else {
      add_strap $net $layer_name $start [expr {$position - $half_width}] $end [expr {$position + $half_width}]
    }
  }
}

# Lay a layer's straps in pairs, power then ground half a pitch later
proc add_mesh_layer {layer_name vertical width pitch} {
  global core
  set half_width [expr {[ord::microns_to_dbu $width] / 2}]
  set step [ord::microns_to_dbu $pitch]
  if {$vertical} {
    set low [$core xMin]
    set high [$core xMax]
  } else {
    set low [$core yMin]
    set high [$core yMax]
  }
  set count 0
  for {set position [expr {$low + $step / 4}]} {$position + $step / 2 + $half_width <= $high} {incr position $step} {
    add_power_strap $layer_name $vertical $position $half_width
    set ground [expr {$position + $step / 2}]
    if {$vertical} {
      add_strap VSS $layer_name [expr {$ground - $half_width}] [$core yMin] [expr {$ground + $half_width}] [$core yMax]
    } else {
      add_strap VSS $layer_name [$core xMin] [expr {$ground - $half_width}] [$core xMax] [expr {$ground + $half_width}]
    }
    incr count
  }
  puts "mesh: $count strap pairs on $layer_name"
}

# Lay the M7 straps of the top's own rows, which stop short of the slice row where they cross it
proc add_outer_straps {layer_name width pitch} {
  global core row split_gap
  lassign $row row_x0 row_y0 row_x1 row_y1
  set half_width [expr {[ord::microns_to_dbu $width] / 2}]
  set step [ord::microns_to_dbu $pitch]
  set count 0
  for {set position [expr {[$core xMin] + $step / 4}]} {$position + $step / 2 + $half_width <= [$core xMax]} {incr position $step} {
    foreach net {VDD VSS} x [list $position [expr {$position + $step / 2}]] {
      set pieces [list [$core yMin] [$core yMax]]
      if {$x + $half_width > $row_x0 - $split_gap && $x - $half_width < $row_x1 + $split_gap} {
        set pieces [list [$core yMin] [expr {$row_y0 - $split_gap}] [expr {$row_y1 + $split_gap}] [$core yMax]]
      }
      foreach {start end} $pieces {
        if {$end - $start >= 2 * $half_width} {
          add_strap $net $layer_name [expr {$x - $half_width}] $start [expr {$x + $half_width}] $end
        }
      }
    }
    incr count
  }
  puts "mesh: $count strap pairs on $layer_name outside the slice row"
}

# Lay M7 strap pairs over each slice, VDD_DIR just west and VSS just east of the slice's centre and
# then every pitch to both sides. A grid analysis that takes a block's current at the centre of
# each supply pin finds a strap of each net there, and the pitch divides the slice pitch, so every
# slice sees the same grid.
proc add_slice_straps {layer_name width pitch gap margin} {
  global block
  set width [ord::microns_to_dbu $width]
  set step [ord::microns_to_dbu $pitch]
  set offset [expr {([ord::microns_to_dbu $gap] + $width) / 2}]
  set margin [ord::microns_to_dbu $margin]
  set count 0
  for {set index 0} {$index < 4} {incr index} {
    set box [[$block findInst u_slice$index] getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set first [expr {$centre - (($centre - [$box xMin] - $margin) / $step) * $step}]
    for {set x $first} {$x <= [$box xMax] - $margin} {incr x $step} {
      foreach net {VDD_DIR VSS} middle [list [expr {$x - $offset}] [expr {$x + $offset}]] {
        set x0 [expr {$middle - $width / 2}]
        set x1 [expr {$x0 + $width}]
        if {$x0 >= [$box xMin] + $margin && $x1 <= [$box xMax] - $margin} {
          add_strap $net $layer_name $x0 [$box yMin] $x1 [$box yMax]
          incr count
        }
      }
    }
  }
  puts "mesh: $count straps on $layer_name over the slices"
}

# Lay the bump sites on their grid, power and ground in a checkerboard, VDD_DIR only over the slice
# row. Every other ground site of the row's lowest line, from the second, is VDD instead: the straps
# under it carry VDD to the top's cells south of the row, which no other strap reaches. Ground has
# the most sites to spare, and each slice keeps all its VDD_DIR sites.
set die [$block getDieArea]
set pitch [ord::microns_to_dbu $bump_pitch]
set half_pad [expr {[ord::microns_to_dbu $bump_pad] / 2}]
lassign $row row_x0 row_y0 row_x1 row_y1
set bump_sites {}
set feed_pads {}
set lowest_ground 0
set column 0
for {set x [ord::microns_to_dbu $bump_offset_x]} {$x < [$die xMax]} {incr x $pitch} {
  set line 0
  for {set y [ord::microns_to_dbu $bump_offset_y]} {$y < [$die yMax]} {incr y $pitch} {
    set over_row [expr {$x > $row_x0 && $x < $row_x1 && $y > $row_y0 && $y < $row_y1}]
    set net VSS
    if {($column + $line) % 2 == 0} {
      set net [expr {$over_row ? "VDD_DIR" : "VDD"}]
    } elseif {$over_row && $y - $pitch < $row_y0} {
      if {$lowest_ground % 2 == 1} {
        set net VDD
        lappend feed_pads [expr {$x - $half_pad}] [expr {$x + $half_pad}] [expr {$y + $half_pad}]
      }
      incr lowest_ground
    }
    lappend bump_sites $net $x $y
    incr line
  }
  incr column
}

# Write the sites for the sign-off's feed points
set sites [open $env(BLOCK_BUILD)/reports/bump_sites.tsv w]
puts $sites "net\tsite_x_um\tsite_y_um"
foreach {net x y} $bump_sites {
  puts $sites [format "%s\t%.3f\t%.3f" $net [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $sites
puts "mesh: [expr {[llength $bump_sites] / 3}] bump sites, [expr {[llength $feed_pads] / 3}] VDD feeds over the slice row"

# Lay the straps
add_outer_straps M7 $m7_strap_width $m7_strap_pitch
add_slice_straps M7 $m7_slice_strap_width $m7_slice_strap_pitch $m7_slice_strap_gap $m7_slice_margin
add_mesh_layer M8 0 $mesh_width $mesh_pitch
add_mesh_layer M9 1 $mesh_width $mesh_pitch

