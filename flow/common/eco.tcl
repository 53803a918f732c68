# Metal-only ECO on a routed database

set eco_kept_nets {}

# Write the instances with their masters and centres, the ports' places and each block master's
# pins, for the patch script
proc eco_write_survey {file filler_masters} {
  set block [ord::get_db_block]
  set channel [open $file w]
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[lsearch -glob $filler_masters $name] >= 0 || [string match FILLER* $name]} {
      continue
    }
    set box [$inst getBBox]
    puts $channel [format "inst\t%s\t%s\t%.3f\t%.3f" [$inst getName] $name \
      [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {[$master isBlock] && [lsearch $masters $name] < 0} {
      lappend masters $name
      foreach mterm [$master getMTerms] {
        if {[lsearch {POWER GROUND} [$mterm getSigType]] < 0} {
          puts $channel "mterm\t$name\t[$mterm getName]\t[$mterm getIoType]"
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    puts $channel [format "port\t%s\t%.3f\t%.3f" [$bterm getName] \
      [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  close $channel
}

# Extract the wires and write the figures of both corners. The parasitics are read back from their
# file, as the final stage reads them, so that both corners take them.
proc eco_time {file constraint_files} {
  global platform
  set_extraction_rules_file $platform/rcx_patterns.rules
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $file.spef
  read_spef $file.spef
  read_checked_constraints $constraint_files
  set_propagated_clock [all_clocks]
  report_figures $file
  eco_write_limits $file
}

# Add the counts of slew, capacitance and fanout violations to a figures file
proc eco_write_limits {file} {
  set channel [open $file a]
  puts $channel "slew_violations [sta::max_slew_violation_count]"
  puts $channel "capacitance_violations [sta::max_capacitance_violation_count]"
  puts $channel "fanout_violations [sta::max_fanout_violation_count]"
  close $channel
}

# Write each net's worst setup slack in ps, read from its driver, for the patch script's choice
# among equal nets
proc eco_write_slacks {file} {
  set channel [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
        continue
      }
      set pin [sta::find_pin [$iterm getName]]
      if {$pin != "NULL"} {
        puts $channel "[[$iterm getNet] getName]\t[get_property $pin slack_max]"
      }
    }
  }
  close $channel
}

# Time one mode of the ECO layout in a session of its own, from the database and the parasitics
# of the ECO session, and add each new flop's clock latency at both corners
proc eco_time_mode {out mode constraint_files} {
  read_db $out/9_eco.odb
  set ::clock_tree_built 1
  read_spef $out/reports/after_figures.txt.spef
  read_checked_constraints $constraint_files
  set_propagated_clock [all_clocks]
  set file $out/reports/${mode}_figures.txt
  report_figures $file
  eco_write_limits $file
  report_checks -path_delay max -group_path_count 5 -digits 1 > $out/reports/${mode}_setup_paths.txt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $out/reports/${mode}_hold_paths.txt

  # Report the clock latency of each new flop, read from the check at its D pin
  set channel [open $file a]
  set flops [open $out/patch/flops.txt]
  foreach line [split [read $flops] "\n"] {
    if {$line == ""} {
      continue
    }
    lassign [split $line "\t"] flop register
    foreach {corner delay} {slow max fast min} {
      set latency none
      foreach path_end [find_timing_paths -to $flop/D -corner $corner -path_delay $delay] {
        set latency [format %.1f [expr {[$path_end target_clk_delay] * 1e12}]]
      }
      puts $channel "flop_clock_${corner}_ps:$flop $latency"
    }
  }
  close $flops
  close $channel
  puts "eco: $mode timed into $file"
}

# Read the figure of one key from a figures file
proc eco_figure {file key} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^$key (\\S+)" $text match value]} {
    error "eco: no $key in $file"
  }
  return $value
}

# Apply the connection edits of the patch script and return every net whose pins changed
proc eco_apply_edits {file} {
  set block [ord::get_db_block]
  set touched {}
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach line $lines {
    if {$line == "" || [string index $line 0] == "#"} {
      continue
    }
    lassign [split $line "\t"] action first second third
    switch $action {
      connect {
        set inst [$block findInst $first]
        if {$inst == "NULL"} {
          error "eco: no instance $first"
        }
        set iterm [$inst findITerm $second]
        if {$iterm == "NULL"} {
          error "eco: $first has no pin $second"
        }

        # A spare is kept from repairs until it serves. The nets keep their mark once the edits
        # are routed (eco_restore_dont_touch).
        if {[$inst isDoNotTouch]} {
          $inst setDoNotTouch 0
        }
        set net [$block findNet $third]
        if {$net == "NULL"} {
          set net [odb::dbNet_create $block $third]
          puts "eco: new net $third"
        } elseif {[$net isDoNotTouch]} {
          $net setDoNotTouch 0
          lappend ::eco_kept_nets $third
        }
        set old [$iterm getNet]
        if {$old != "NULL"} {
          if {[$old getName] == $third} {
            continue
          }
          if {[$old isDoNotTouch]} {
            $old setDoNotTouch 0
            lappend ::eco_kept_nets [$old getName]
          }
          lappend touched [$old getName]
          $iterm disconnect
        }
        $iterm connect $net
        lappend touched $third
        puts "eco: $first/$second from [expr {$old == "NULL" ? "open" : [$old getName]}] to $third"
      }
      port {
        # Move the port's old driver and loads to a net of their own, then drive the port anew
        set net [$block findNet $first]
        set kept [odb::dbNet_create $block eco_was_$first]
        foreach iterm [$net getITerms] {
          $iterm disconnect
          $iterm connect $kept
        }
        set source [$block findNet $second]
        if {[$net isDoNotTouch]} {
          $net setDoNotTouch 0
          lappend ::eco_kept_nets $first
        }
        foreach iterm [$source getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $net
          }
        }
        lappend touched $first eco_was_$first $second
        puts "eco: port $first now driven from the patch"
      }
      default {
        error "eco: unknown edit $action"
      }
    }
  }
  return [lsort -unique $touched]
}

# Mark again the nets whose dont_touch the edits cleared (tie, clock and port nets), and mark every
# spare left unused. Spare flops went unmarked for the tree builder, which does not run again.
# Return the counts of nets restored, spares marked and unused spares still unmarked.
proc eco_restore_dont_touch {} {
  set block [ord::get_db_block]
  set restored 0
  foreach name [lsort -unique $::eco_kept_nets] {
    set net [$block findNet $name]
    if {$net != "NULL"} {
      $net setDoNotTouch 1
      incr restored
    }
  }
  set marked 0
  set unmarked 0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_g\d{3}_} [$inst getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$iterm isInputSignal] && ![regexp {^spare_g\d{3}_(hi|lo)$} [$net getName]]} {
        set used 1
      }
    }
    if {$used || [$inst isDoNotTouch]} {
      continue
    }
    $inst setDoNotTouch 1
    incr marked
    if {![$inst isDoNotTouch]} {
      puts "eco: unused spare [$inst getName] keeps no dont_touch"
      incr unmarked
    }
  }
  puts "eco: dont_touch restored on $restored nets and set on $marked unused spares"
  return [list $restored $marked $unmarked]
}

# Tell the routing layers that a net's wire uses
proc eco_wire_layers {net} {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return {}
  }
  set layers {}
  foreach shape [$wire getShapes] {
    set layer [[$shape getTechLayer] getName]
    if {[lsearch $layers $layer] < 0} {
      lappend layers $layer
    }
  }
  return $layers
}

# Remove the wires of the named nets, so that the router lays them again
proc eco_destroy_wires {names} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# Route the changed nets in the detailed router. A pin without an access point (DRT-1231) can stop
# it on nets that the edits never touched; their wires are removed too and the router runs again.
proc eco_detailed_route {report bottom top iterations} {
  for {set round 1} {$round <= 3} {incr round} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $report -bottom_routing_layer $bottom -top_routing_layer $top \
        -droute_end_iter $iterations -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return $round
    }
    if {![regexp {DRT-1231} "$message $log"]} {
      error $message
    }
    set names {}
    foreach {match inst pin} [regexp -all -inline {DRT-1231[^\n]*?(\S+)/(\S+)} "$message $log"] {
      set found [[ord::get_db_block] findInst $inst]
      if {$found != "NULL" && [$found findITerm $pin] != "NULL" && [[$found findITerm $pin] getNet] != "NULL"} {
        lappend names [[[$found findITerm $pin] getNet] getName]
      }
    }
    if {[llength $names] == 0} {
      error "eco: DRT-1231 names no pin that can be freed: $message"
    }
    puts "eco: DRT-1231 on [llength $names] untouched nets; their wires are removed and the router runs again"
    eco_destroy_wires $names
  }
  error "eco: detailed routing still stops after three rounds"
}

# Find the patch and its spares with the project's script; a refusal stops the stage with its reason
proc eco_find_patch {out level trial reach clock_stretch} {
  set status [catch {
    exec python3 scripts/eco_patch.py patch --level $level --survey $out/survey.tsv --routed $out/routed.v \
      --trial $trial --work $out/patch --edits $out/edits.tsv --reach $reach --slacks $out/slacks.tsv \
      --clock-stretch $clock_stretch 2>@1
  } output]
  puts $output
  if {$status} {
    set reason [lindex [regexp -inline -line {^eco: REFUSED: .*$} $output] 0]
    error [expr {$reason != "" ? $reason : "eco: the patch script failed"}]
  }
}
