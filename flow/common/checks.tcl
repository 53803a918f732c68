# Checks that stop a stage

# Read the constraints and stop on a name that matches nothing or an unconstrained endpoint
proc read_checked_constraints {files} {
  utl::teeStringBegin
  foreach file $files {
    read_sdc $file
  }
  set messages [utl::teeStringEnd]

  # Count the names that matched nothing, and the commands left empty by them. The kit's fast
  # libraries lack a few arcs of the slow ones (STA-1122), which the first timing update reports.
  set unmatched {}
  foreach line [split $messages "\n"] {
    if {[string match {\[WARNING STA-1122\]*} $line]} {
      continue
    }
    if {[regexp {^\[WARNING STA-\d+\] .*(not found|does nothing|matches nothing|no such)} $line]} {
      lappend unmatched $line
    }
  }
  foreach line $unmatched {
    puts "constraints: $line"
  }
  if {[llength $unmatched] > 0} {
    error "constraints: [llength $unmatched] names or commands match nothing"
  }

  # Stop on untimed endpoints and unclocked registers. An asynchronous input keeps only the bound
  # of a set_max_delay, its hold check being false, so check_setup lists the register behind it.
  # Sign-off accepts that bound, so this check passes such an endpoint when its path has one.
  # Behind the tree, check_setup also lists input ports that drive nothing (reserved bits), which
  # start no path and are passed as unread.
  utl::teeStringBegin
  set clean [check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks]
  set report [utl::teeStringEnd]
  if {!$clean} {
    set section ""
    set faults 0
    set items 0
    set unread 0
    set spare_pins 0
    foreach line [split $report "\n"] {
      if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line match verb kind]} {
        set section $kind
      } elseif {[regexp {^\s+(\S+)$} $line match item]} {
        incr items
        if {[held_spare_pin $item]} {
          incr spare_pins
        } elseif {[string match "unconstrained endpoint*" $section] && [bounded_by_max_delay $item]} {
          puts "constraints: $item is bounded by set_max_delay from an input port"
        } elseif {[string match "unconstrained endpoint*" $section] && [unread_input $item]} {
          incr unread
        } else {
          puts "constraints: $section: $item"
          incr faults
        }
      }
    }
    if {$unread > 0} {
      puts "constraints: $unread input ports drive nothing"
    }
    if {$spare_pins > 0} {
      puts "constraints: $spare_pins pins of spare flops are unclocked, held low by their group's tie cell"
    }
    if {$faults > 0 || $items == 0} {
      error "constraints: check_setup found [expr {max($faults, 1)}] unconstrained endpoints or unclocked registers"
    }
  }
  puts "constraints: every name matched and every endpoint is constrained"
}

# Tell whether a name is a pin of a spare flop that its group's tie-low net holds. Spare flops
# have no clock until an ECO puts one into service, so timing sees them unclocked. In flat timing
# the slices' spare flops carry their instance's path, and their tie net is the slice's own.
proc held_spare_pin {name} {
  if {![regexp {^((?:\S+/)?)spare_g(\d{3})_flop_\d+/\w+$} $name match path group]} {
    return 0
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    return 0
  }
  set net [get_nets -quiet -of_objects $pin]
  return [expr {[llength $net] == 1 && [get_full_name $net] eq "${path}spare_g${group}_lo"}]
}

# Tell whether a name is an input port that drives no pin
proc unread_input {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm == "NULL" || [$bterm getIoType] != "INPUT"} {
    return 0
  }
  set net [$bterm getNet]
  return [expr {$net == "NULL" || [llength [$net getITerms]] == 0}]
}

# Tell whether an endpoint's setup is bounded by a set_max_delay whose path starts at an input port
proc bounded_by_max_delay {endpoint} {
  set pins [get_pins -quiet $endpoint]
  if {[llength $pins] == 0} {
    return 0
  }
  foreach path_end [find_timing_paths -to $pins -path_delay max -group_path_count 10] {
    set start [$path_end startpoint]
    if {[$path_end is_path_delay] && ![$path_end is_unconstrained] && [get_property $start is_port]} {
      return 1
    }
  }
  return 0
}

# Connect every supply pin and stop on one left without its net
proc check_supplies {nets} {
  global_connect
  set block [ord::get_db_block]
  set open_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isSpecial] && [lsearch {POWER GROUND} [$iterm getSigType]] < 0} {
        continue
      }
      set net [$iterm getNet]
      if {$net == "NULL" || [lsearch $nets [$net getName]] < 0} {
        incr open_pins
        if {$open_pins <= 10} {
          puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on [join $nets { or }]"
        }
      }
    }
  }
  if {$open_pins > 0} {
    error "supply: $open_pins supply pins are unconnected"
  }
  puts "supply: every supply pin is on [join $nets { or }]"
}

# Stop on a macro that is unplaced, outside the core, off the grid or overlapping another
proc check_macros {allowed_orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[lsearch {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[lsearch $allowed_orientations [$inst getOrient]] < 0} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach value [$inst getLocation] {
      if {$value % $grid != 0} {
        lappend faults "$name is off the manufacturing grid"
      }
    }
    foreach {other other_corners} $boxes {
      lassign $other_corners x0 y0 x1 y1
      if {[lindex $corners 0] < $x1 && $x0 < [lindex $corners 2] && [lindex $corners 1] < $y1 && $y0 < [lindex $corners 3]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $corners
  }
  foreach fault $faults {
    puts "macro: $fault"
  }
  if {[llength $faults] > 0} {
    error "macro: [llength $faults] illegal macros"
  }
  puts "macro: [expr {[llength $boxes] / 2}] macros placed, fixed, inside the core and apart"
}

# Stop on a supply net that the grid leaves open
proc check_grid {nets} {
  foreach net $nets {
    if {[catch {check_power_grid -net $net} message]} {
      error "grid: $net is not connected: $message"
    }
  }
  puts "grid: [join $nets { and }] reach every cell and macro"
}
