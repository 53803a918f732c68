# Clock tree procedures

# Take the clock pins of the given masters off their nets, so that the tree builder does not
# put them on a tree of their own; return the pins and their nets
proc detach_clock_pins {masters pin_names} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch $masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    foreach pin_name $pin_names {
      set iterm [$inst findITerm $pin_name]
      set net [$iterm getNet]
      if {$net == "NULL"} {
        continue
      }
      $iterm disconnect
      lappend detached [list $iterm $net]
    }
  }
  puts "clock: [llength $detached] clock pins of [join $masters {, }] taken off the tree"
  return $detached
}

# Centre of an instance pin in database units
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the port that a clock net reaches back to through buffers and inverters alone, or ""
proc clock_root_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$net == "NULL"} {
      return ""
    }
  }
  return ""
}

# Give each detached pin a buffer of its own beside it, fed from the tree a number of levels above
# the nearest register leaf of its old clock, so that the pin's heavy load shifts no register's
# clock. One level up clocks the pin about when the registers around it are; each further level
# clocks it about one tree stage earlier.
proc attach_clock_pins {detached buffer_name levels_up} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $buffer_name]

  # Collect the register clock pins that the tree reaches through buffers alone
  set leaves {}
  set roots {}
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin == "NULL" || [$inst findITerm SI] == "NULL"} {
      continue
    }
    set net [$clock_pin getNet]
    if {$net == "NULL"} {
      continue
    }
    if {![dict exists $roots $net]} {
      dict set roots $net [clock_root_port $net]
    }
    set root [dict get $roots $net]
    if {$root != ""} {
      lappend leaves [list {*}[pin_centre $clock_pin] $net $root]
    }
  }

  # Find the nearest leaf of the clock that each pin had
  set index 0
  foreach item $detached {
    lassign $item iterm old_net
    set clock_port [clock_root_port $old_net]
    lassign [pin_centre $iterm] x y
    set best "NULL"
    set best_distance ""
    foreach leaf $leaves {
      lassign $leaf leaf_x leaf_y net root
      if {$root != $clock_port} {
        continue
      }
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best_distance == "" || $distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
    if {$best == "NULL"} {
      error "clock: no register leaf of [$old_net getName] near [[$iterm getInst] getName]"
    }

    # Feed a new buffer from the tree above the leaf, and place it at the pin
    set feed $best
    for {set level 0} {$level < $levels_up && [llength [$feed getBTerms]] == 0} {incr level} {
      foreach driver_pin [$feed getITerms] {
        if {[$driver_pin isOutputSignal]} {
          set feed [[[$driver_pin getInst] findITerm A] getNet]
          break
        }
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$index"]
    set net [odb::dbNet_create $block "clknet_macro_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set macro_box [[$iterm getInst] getBBox]
    set step [ord::microns_to_dbu 2.0]
    if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
      set x [expr {[$macro_box xMin] - $step - [$buffer_master getWidth]}]
    } else {
      set x [expr {[$macro_box xMax] + $step}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s/%s on its own buffer fed from %s, %.1f um from its nearest register" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$feed getName] [ord::dbu_to_microns $best_distance]]
    incr index
  }
}

# Write the insertion delay and skew of each clock at each corner: the earliest and latest
# arrival at the registers' clock pins, and the mean and spread of the midway arrivals, which
# is what the port budgets count from. Macros are reported apart.
proc report_clock_figures {file} {
  set channel [open $file w]
  puts $channel [format "%-10s %-6s %-9s %6s %9s %9s %9s %9s" clock corner sinks count early_ps late_ps mean_ps spread_ps]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set head "($clock_name ^) r "
    foreach scene [sta::scenes] {
      set scene_name [$scene name]
      set sums [dict create registers {} macros {}]
      foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        with_output_to_variable text [list report_arrival -scene $scene_name -digits 3 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
          continue
        }
        set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
        set kind [expr {$inst != "NULL" && [[$inst getMaster] isBlock] ? "macros" : "registers"}]
        dict lappend sums $kind [list $early $late]
      }
      dict for {kind arrivals} $sums {
        if {[llength $arrivals] == 0} {
          continue
        }
        set earliest [tcl::mathfunc::min {*}[lmap item $arrivals {lindex $item 0}]]
        set latest [tcl::mathfunc::max {*}[lmap item $arrivals {lindex $item 1}]]
        set middles [lmap item $arrivals {expr {([lindex $item 0] + [lindex $item 1]) / 2}}]
        set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
        set spread [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
        puts $channel [format "%-10s %-6s %-9s %6d %9.1f %9.1f %9.1f %9.1f" $clock_name $scene_name $kind \
          [llength $arrivals] $earliest $latest $mean $spread]
      }
    }
  }
  close $channel
}

# Mean slow arrival, in ps, of the rising edge at the register clock pins of one clock
proc mean_register_arrival {clock_name} {
  set block [ord::get_db_block]
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins -edge_triggered] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst == "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock: no register of $clock_name has an arrival"
  }
  return [expr {$sum / $count}]
}

# Delay a clock at its port by a chain of cells until its registers' mean arrival meets that of
# a reference clock, shifted by an offset, for two clocks that are timed together but have trees
# of their own. Coarse cells go in while a whole stage of them still fits, then fine ones while
# more than half a fine stage is missing, each first judged by its expected delay.
proc delay_clock_to {clock_name reference_name offset coarse_cell coarse_stage fine_cell fine_stage} {
  set block [ord::get_db_block]
  set port_name [get_full_name [lindex [get_property [get_clocks $clock_name] sources] 0]]
  set target [expr {[mean_register_arrival $reference_name] + $offset}]
  set mean [mean_register_arrival $clock_name]
  set cells {}
  foreach {cell_name stage share} [list $coarse_cell $coarse_stage 1.0 $fine_cell $fine_stage 0.5] {
    while {$target - $mean > $share * $stage} {
      if {[llength $cells] >= 60} {
        error "clock: 60 cells did not bring $clock_name to $reference_name"
      }
      set port_net [[$block findBTerm $port_name] getNet]
      lappend cells [insert_buffer -buffer_cell $cell_name -net [get_nets [$port_net getName]] \
        -buffer_name ${clock_name}_delay -net_name ${clock_name}_delay]
      estimate_parasitics -placement
      set before $mean
      set mean [mean_register_arrival $clock_name]
      set stage [expr {$mean - $before}]
    }
  }
  if {[llength $cells] > 0} {
    set_dont_touch $cells
  }
  puts [format "clock: %s delayed by %d cells to %.1f ps, aimed at %.1f ps" $clock_name [llength $cells] $mean $target]
}

# Keep the built tree as it is, its sinks where they stand. Later repairs otherwise resize its
# buffers to lend skew to late paths and move registers along late paths, which stretched leaf
# nets to over 100 um and broke the clock slew limit at the registers and the skew bound.
proc freeze_clock_tree {} {
  set nets 0
  set cells 0
  set sinks 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] != "CLOCK"} {
      continue
    }
    $net setDoNotTouch 1
    incr nets
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        $inst setDoNotTouch 1
        incr cells
      } else {
        incr sinks
      }
      if {[lsearch {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
        $inst setPlacementStatus FIRM
      }
    }
  }
  puts "clock: $nets clock nets, $cells of their drivers and $sinks sinks kept as built"
}

# Give the registers that a macro column parts from their clock gate a copy of the gate on their
# own side, one copy for each side. The SRAM columns block M1 to M4, so a gated leaf net with sinks
# across a column is routed round the column's end, and the far sinks miss the clock-pin slew that
# sign-off sets at the typical corner; no gate size mends that wire. Run before the tree is built,
# so that the tree reaches each copy on its own side.
proc clone_parted_clock_gates {pattern macro_names} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[lsearch $macro_names [[$inst getMaster] getName]] >= 0} {
      lappend macros [$inst getBBox]
    }
  }
  set gates [lsort [lmap inst [$block getInsts] {
    expr {[string match $pattern [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
  }]]
  set copies 0
  set moved 0
  foreach name $gates {
    set gate [$block findInst $name]
    set output [$gate findITerm GCLK]
    if {$output == "NULL" || [$output getNet] == "NULL"} {
      continue
    }
    lassign [$gate getLocation] gate_x gate_y

    # Sort the parted sinks by the side they lie on
    set parted [dict create west {} east {}]
    foreach iterm [[$output getNet] getITerms] {
      set sink [$iterm getInst]
      if {$sink == $gate || [$iterm isOutputSignal]} {
        continue
      }
      lassign [$sink getLocation] sink_x sink_y
      foreach box $macros {
        if {[$box xMin] > min($gate_x, $sink_x) && [$box xMax] < max($gate_x, $sink_x) &&
            [$box yMin] < max($gate_y, $sink_y) && [$box yMax] > min($gate_y, $sink_y)} {
          dict lappend parted [expr {$sink_x < $gate_x ? "west" : "east"}] $iterm
          break
        }
      }
    }

    # Copy the gate onto each side, with the same clock and enable inputs, among its sinks there
    foreach side {west east} {
      set sinks [dict get $parted $side]
      if {[llength $sinks] == 0} {
        continue
      }
      set copy [odb::dbInst_create $block [$gate getMaster] "${name}_$side"]
      foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && [$iterm isInputSignal]} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect $net
        }
      }
      set leaf [odb::dbNet_create $block "${name}_${side}_clock"]
      [$copy findITerm GCLK] connect $leaf
      set x 0
      set y 0
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $leaf
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
      }
      $copy setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
      $copy setPlacementStatus PLACED
      puts "clock: $name copied to its $side side for [llength $sinks] registers"
      incr copies
      incr moved [llength $sinks]
    }
  }
  global_connect
  puts "clock: $copies clock gate copies for $moved registers parted from their gate by a macro"
}

# Place a clock buffer fed from a net, and return the net that it drives
proc place_clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  return $net
}

# Run repeaters along a row from one x to another, one at most every step, evenly spaced, and
# return the net that reaches the far end
proc place_clock_repeaters {master name feed from_x to_x y step} {
  set count [expr {int(ceil(abs($to_x - $from_x) / double($step))) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$from_x + ($to_x - $from_x) * $index / ($count + 1)}]
    set feed [place_clock_buffer $master ${name}_$index $feed $x $y]
  }
  return $feed
}

# Feed the clock pins of a row of hardened blocks from a trunk of their own: repeaters from the
# port to the middle of the row, then a binary tree that splits the pins by x, each branch point
# midway between the pins that it feeds, with repeaters on the way. Mirrored branches are equally
# long and hold as many cells, so every pin is clocked at about the same time, and far earlier
# than a general tree reaches them.
proc build_block_trunk {detached port_name cell repeater_um trunk_y_um} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set port [$block findBTerm $port_name]
  set trunk_y [ord::microns_to_dbu $trunk_y_um]
  set step [ord::microns_to_dbu $repeater_um]

  # Sort the pins by x
  set pins [lsort -integer -index 0 [lmap item $detached {
    set iterm [lindex $item 0]
    list [lindex [pin_centre $iterm] 0] $iterm
  }]]
  set middle [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / [llength $pins]}]

  # Buffer the port, and run repeaters from it to the middle of the row
  set box [[lindex [$port getBPins] 0] getBBox]
  set net [place_clock_buffer $master clkbuf_trunk_root [$port getNet] [$box xMax] [$box yMin]]
  set net [place_clock_repeaters $master clkbuf_trunk_0 $net [$box xMax] $middle $trunk_y $step]

  # Split the pins in halves, a branch buffer at the middle of each half, down to single pins
  set branches [list [list $net $middle $pins]]
  set level 0
  while {[llength $branches] > 0} {
    set next {}
    foreach branch $branches {
      lassign $branch feed feed_x group
      set centre [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 0}]] / [llength $group]}]
      if {[llength $group] == 1} {
        set iterm [lindex $group 0 1]
        $iterm connect $feed
        puts [format "clock: %s/%s on the trunk, %d branch levels from %s" \
          [[$iterm getInst] getName] [[$iterm getMTerm] getName] $level $port_name]
        continue
      }
      set name clkbuf_trunk_${level}_[llength $next]
      set feed [place_clock_repeaters $master ${name}_repeater $feed $feed_x $centre $trunk_y $step]
      set net [place_clock_buffer $master $name $feed $centre $trunk_y]
      set half [expr {[llength $group] / 2}]
      lappend next [list $net $centre [lrange $group 0 [expr {$half - 1}]]] \
        [list $net $centre [lrange $group $half end]]
    }
    set branches $next
    incr level
  }
  set cells [llength [lmap inst [$block getInsts] {
    expr {[string match clkbuf_trunk* [$inst getName]] ? 1 : [continue]}
  }]]
  puts "clock: trunk of $cells cells from $port_name to [llength $pins] block clock pins"
}

# Keep clock cells placed by hand where they stand, with their nets, through the tree builder
# and later repairs, which otherwise move and rebuild them
proc keep_clock_cells {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr count
  }
  puts "clock: $count clock cells kept as placed"
}
