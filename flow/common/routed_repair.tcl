# Repair on sign-off's parasitics

# Extract a routed DEF in OpenROAD into a SPEF file
proc extract_in_openroad {lefs def spef log} {
  set started [clock milliseconds]
  exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
    openroad -no_splash -no_init -exit flow/common/extract.tcl > $log 2>@1
  puts [format "extract: %s in %.0f s" [file tail $spef] [expr {([clock milliseconds] - $started) / 1000.0}]]
}

# Extract the routed level in OpenROAD, read its parasitics, and read the constraints again, so
# that each port budget counts from the register nearest the extracted mean arrival
proc read_extracted_parasitics {lefs work sdc_files} {
  write_def $work.def
  extract_in_openroad $lefs $work.def $work.spef $work.log
  read_spef $work.spef
  read_checked_constraints $sdc_files
  set_propagated_clock [all_clocks]
}

# Worst setup and hold slack over every corner, in ps
proc worst_slacks {} {
  list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]
}

# Each net's pins with their cells' footprints and places, to find the nets that a repair changed.
# The kit's threshold flavours of a cell share its layout, so a swap between them keeps the wires.
proc net_pin_places {} {
  set places [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      regsub {_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] $footprint [$inst getLocation] [$inst getOrient]]
    }
    dict set places [$net getName] [lsort $pins]
  }
  return $places
}

# Remove the wires of every net whose pins changed or moved since a snapshot, route them again,
# and return how many there were
proc reroute_changed_nets {before route_args} {
  set changed 0
  dict for {name pins} [net_pin_places] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  global_route -end_incremental
  detailed_route {*}$route_args
  return $changed
}

# Repair setup and hold on extracted parasitics, reroute what changed, and extract again, until
# both margins are met or the rounds run out. A round that gains nothing, or loses a margin, ends
# the repair, and the database saved before it is returned for the stage to keep; otherwise the
# return is empty and the session's own database stands.
proc repair_on_extraction {lefs work sdc_files setup_margin hold_margin rounds route_args} {
  read_extracted_parasitics $lefs $work $sdc_files
  lassign [worst_slacks] setup hold
  puts [format "repair: round 0 setup %.1f ps, hold %.1f ps" $setup $hold]
  for {set round 1} {$round <= $rounds} {incr round} {
    if {$setup >= $setup_margin && $hold >= $hold_margin} {
      break
    }
    write_db $work.before.odb

    # Repair with the cells' new nets estimated on their global routes, then route what changed
    set before [net_pin_places]
    global_route -start_incremental
    if {$setup < $setup_margin} {
      repair_timing -setup -setup_margin $setup_margin
    }
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    set changed [reroute_changed_nets $before $route_args]
    puts "repair: round $round changed $changed nets"

    # Keep the round only where it gained without losing the other margin
    read_extracted_parasitics $lefs $work $sdc_files
    lassign [worst_slacks] new_setup new_hold
    puts [format "repair: round %d setup %.1f ps, hold %.1f ps" $round $new_setup $new_hold]
    set better_setup [expr {$new_setup > $setup + 0.5}]
    set better_hold [expr {$new_hold > $hold + 0.5}]
    set worse [expr {$new_setup < min($setup, $setup_margin) - 0.5 || $new_hold < min($hold, $hold_margin) - 0.5}]
    if {$worse || !($better_setup || $better_hold)} {
      puts "repair: round $round taken back"
      puts [format "repair: ends with setup %.1f ps, hold %.1f ps" $setup $hold]
      return $work.before.odb
    }
    set setup $new_setup
    set hold $new_hold
  }
  file delete -force $work.before.odb
  puts [format "repair: ends with setup %.1f ps, hold %.1f ps" $setup $hold]
  return ""
}

# The LEFs of the level's macros and hardened blocks, which the extraction reads after the kit's
proc level_lefs {} {
  global platform macro_masters block_views
  set lefs {}
  foreach master $macro_masters {
    lappend lefs $platform/lef/$master.lef
  }
  foreach view $block_views {
    lappend lefs $view.lef
  }
  return $lefs
}
