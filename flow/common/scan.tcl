# Scan flop swap and chain stitching

# Replace each plain flop by the scan flop of the same drive and keep its name, nets and group
proc swap_scan_flops {plain_prefix scan_prefix enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set plain_name [[$inst getMaster] getName]
    if {[string first $plain_prefix $plain_name] != 0} {
      continue
    }
    set scan_name $scan_prefix[string range $plain_name [string length $plain_prefix] end]
    set scan_master [$db findMaster $scan_name]
    if {$scan_master == "NULL"} {
      error "scan: $plain_name has no scan twin $scan_name"
    }

    # Record the flop, then rebuild it under the same name
    set name [$inst getName]
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {$group != "NULL"} {
      $group addInst $scan_inst
    }

    # Loop the scan input to the flop's own output until the chains are stitched, so no input floats
    if {![dict exists $nets QN]} {
      dict set nets QN [odb::dbNet_create $block "${name}_scan_qn"]
      [$scan_inst findITerm QN] connect [dict get $nets QN]
    }
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    if {$status != "NONE"} {
      $scan_inst setOrient $orientation
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
  return $swapped
}

# Join the test enable of every clock gate to the scan enable. Synthesis ties these pins low,
# and in shift every gated register must see its clock.
proc join_clock_gate_test_enables {gate_pattern test_pin enable_port} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set joined 0
  foreach inst [$block getInsts] {
    if {![string match $gate_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set test_enable [$inst findITerm $test_pin]
    set old_net [$test_enable getNet]
    if {$old_net == $enable_net} {
      continue
    }
    if {$old_net != "NULL"} {
      $test_enable disconnect
      remove_dangling_tie $old_net
    }
    $test_enable connect $enable_net
    incr joined
  }
  puts "scan: $joined clock gates take $enable_port as test enable"
  return $joined
}

# Order the flops of one strip down its west half and back up its east half, in a snake of bands
proc order_strip {flops band} {
  set xs {}
  foreach flop $flops {
    lappend xs [lindex [$flop getLocation] 0]
  }
  set xs [lsort -integer $xs]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    if {$x < $middle} {
      set x_key [expr {$row % 2 ? $x : -$x}]
      lappend west [list $flop [expr {-$row}] $x_key]
    } else {
      set x_key [expr {$row % 2 ? -$x : $x}]
      lappend east [list $flop $row $x_key]
    }
  }
  set order {}
  foreach half [list $west $east] {
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $half]] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# Point an output port at a new source through its buffer, or through a new one
proc drive_port {port_name source_net buffer_master} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port_name] getNet]
  set driver "NULL"
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set buffer "NULL"
  if {$driver != "NULL"} {
    set inst [$driver getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set buffer $inst
    } else {
      $driver disconnect
      remove_dangling_tie_inst $inst
    }
  }
  if {$buffer == "NULL"} {
    set buffer [odb::dbInst_create $block $buffer_master ${port_name}_scan_buffer]
    [$buffer findITerm Y] connect $port_net
  }
  set input [$buffer findITerm A]
  set old_net [$input getNet]
  if {$old_net != "NULL"} {
    $input disconnect
    remove_dangling_tie $old_net
  }
  $input connect $source_net
}

# Remove a tie cell that drives nothing
proc remove_dangling_tie_inst {inst} {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        return
      }
    }
    odb::dbInst_destroy $inst
  }
}

# Remove a tie cell whose net has lost its last load
proc remove_dangling_tie {net} {
  set loads 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0 && $driver != "NULL" && [string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# Find the clock port behind a flop, through clock gates, buffers and inverters
proc clock_port_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL"} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input == "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input == "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Stitch the scan flops into chains by clock, each clock's chains of equal length, strip by strip
# from west to east. Flops that match a pattern of late_patterns never end a chain.
proc stitch_scan_chains {chains_by_clock in_port out_port buffer_name late_patterns} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $buffer_name]
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] != "NULL" && [$inst findITerm SE] != "NULL"} {
      dict lappend flops [clock_port_of $inst] [list $inst [lindex [$inst getLocation] 0]]
    }
  }
  foreach clock [dict keys $flops] {
    if {![dict exists $chains_by_clock $clock]} {
      error "scan: [llength [dict get $flops $clock]] scan flops on clock '$clock', which has no chain"
    }
  }

  # Snake in bands of ten rows
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set band [expr {10 * $row_height}]
  set chain 0
  dict for {clock chains} $chains_by_clock {
    set clock_flops [lsort -integer -index 1 [dict get $flops $clock]]
    set total [llength $clock_flops]
    if {$total < $chains} {
      error "scan: $total scan flops on $clock for $chains chains"
    }
    for {set part 0} {$part < $chains} {incr part} {
      set first [expr {$part * $total / $chains}]
      set last [expr {($part + 1) * $total / $chains - 1}]
      set strip {}
      foreach item [lrange $clock_flops $first $last] {
        lappend strip [lindex $item 0]
      }
      set order [order_strip $strip $band]

      # Move the flops that may not end a chain to its start
      set early {}
      set rest {}
      foreach flop $order {
        set name [string map {\\ {}} [$flop getName]]
        set match 0
        foreach pattern $late_patterns {
          if {[string match $pattern $name]} {
            set match 1
          }
        }
        if {$match} {
          lappend early $flop
        } else {
          lappend rest $flop
        }
      }
      set order [concat $early $rest]

      # Link scan_in, each flop's QN to the next SI, the last QN to scan_out
      set previous_net [[$block findBTerm "$in_port\[$chain\]"] getNet]
      foreach flop $order {
        set scan_input [$flop findITerm SI]
        if {[$scan_input getNet] != "NULL"} {
          $scan_input disconnect
        }
        $scan_input connect $previous_net
        set previous_net [[$flop findITerm QN] getNet]
        if {$previous_net == "NULL"} {
          set previous_net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
          [$flop findITerm QN] connect $previous_net
        }
      }
      drive_port "$out_port\[$chain\]" $previous_net $buffer_master
      puts "scan: chain $chain on $clock has [llength $order] flops"
      incr chain
    }
  }
}

# Repair slew and load with the test ports' case analysis lifted, then read the constraints again.
# Functional constraints hold these ports constant, so repairs pass by their buffer trees, while
# sign-off holds every net to the limits in every mode.
proc repair_design_with_test_ports {ports constraint_files args} {
  unset_case_analysis [get_ports $ports]
  repair_design {*}$args
  read_checked_constraints $constraint_files
}

# The pins that a port reaches through its buffer tree (the kit's BUF and HB cells), as
# instance/pin names
proc port_tree_loads {port} {
  set block [ord::get_db_block]
  set todo [list [[$block findBTerm $port] getNet]]
  set loads {}
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal]} {
            lappend todo [$other getNet]
          }
        }
      } else {
        lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $loads
}

# Hold of the scan enable's own paths. The functional constraints hold it at 0 and the shift mode
# at 1, so no repair and no sign-off mode times it, while the tester switches it against clk_core
# with the scan ports' budgets. With its case analysis lifted, each pin that it reaches with hold
# slack under the margin gets delay cells in front of it, one at a time, until it meets the margin.
# In the functional modes the cells sit on a constant net. The constraints are read again after.
proc repair_enable_hold {port constraint_files margin cell {block_cells 0} {limit 6}} {
  unset_case_analysis [get_ports $port]
  estimate_parasitics -placement
  set inserted {}
  set loads [port_tree_loads $port]
  foreach name $loads {
    set pin [get_pins $name]
    set slack [get_property $pin slack_min]
    set cells 0

    # A hardened block's timing view holds no check on this pin, since every mode holds the enable
    # constant, so the block gets a fixed number of delay cells in front of it
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      for {set count 0} {$count < $block_cells} {incr count} {
        lappend inserted [insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name ${port}_hold \
          -net_name ${port}_hold]
      }
      $inst setDoNotTouch $kept
      puts "scan: $name, a hardened block's pin, gets $block_cells delay cells (hold slack seen: $slack)"
      continue
    }
    while {$slack < $margin} {
      if {$cells >= $limit} {
        error "scan: $limit cells did not bring $name to the hold margin ($slack ps)"
      }
      # A kept cell (the clock gates are) is released for the insertion alone
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      lappend inserted [insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name ${port}_hold \
        -net_name ${port}_hold]
      $inst setDoNotTouch $kept
      incr cells
      estimate_parasitics -placement
      set before $slack
      set slack [get_property $pin slack_min]
      puts [format "scan: %s hold slack %.1f ps, %.1f ps after cell %d" $name $before $slack $cells]
    }
  }
  if {[llength $inserted] > 0} {
    set_dont_touch $inserted
  }
  puts "scan: $port reaches [llength $loads] pins; [llength $inserted] delay cells for hold"
  read_checked_constraints $constraint_files
}
