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

# Cut a power strap into VDD and VDD_DIR pieces where it enters and leaves the slice row
proc add_power_strap {layer_name vertical position half_width} {
  global row core split_gap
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

add_mesh_layer M7 1 $m7_strap_width $m7_strap_pitch
add_mesh_layer M8 0 $mesh_width $mesh_pitch
add_mesh_layer M9 1 $mesh_width $mesh_pitch

# List the bump sites on their grid, power and ground in a checkerboard, VDD_DIR only over the slice row.
# Each site is fed at the nearest M9 strap of its net under it, for the IR analysis.
set die [$block getDieArea]
set pitch [ord::microns_to_dbu $bump_pitch]
set sites [open $env(BLOCK_BUILD)/reports/bump_sites.tsv w]
puts $sites "net\tsite_x_um\tsite_y_um\tfeed_x_um\tfeed_y_um"
lassign $row row_x0 row_y0 row_x1 row_y1
set column 0
for {set x [expr {$pitch / 2}]} {$x < [$die xMax]} {incr x $pitch} {
  set line 0
  for {set y [expr {$pitch / 2}]} {$y < [$die yMax]} {incr y $pitch} {
    set net VSS
    if {($column + $line) % 2 == 0} {
      set net [expr {$x > $row_x0 && $x < $row_x1 && $y > $row_y0 && $y < $row_y1 ? "VDD_DIR" : "VDD"}]
    }
    set feed_x ""
    set distance ""
    foreach bpin [[$block findBTerm $net] getBPins] {
      foreach box [$bpin getBoxes] {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$box yMin] <= $y && $y <= [$box yMax] && ($distance == "" || abs($centre - $x) < $distance)} {
          set distance [expr {abs($centre - $x)}]
          set feed_x $centre
        }
      }
    }
    if {$feed_x != ""} {
      puts $sites [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" $net [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
        [ord::dbu_to_microns $feed_x] [ord::dbu_to_microns $y]]
    }
    incr line
  }
  incr column
}
close $sites
