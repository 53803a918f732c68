# Slice floorplan and scan check

# Targets of the plan's floorplan, power grid and test sections
set target_utilization 0.56
set utilization_tolerance 0.005
set target_chains 4
set target_signal_layer M5
set target_grid_layer M6
set target_columns 4
set target_ways 4
set target_row 14.0
set pin_sides {
  req_* north rwd_* north rsp_* north bisnp_* north birsp_* north mem_req_* south
}

# Column pin sides: columns 0 and 1 face each other across one channel, 2 and 3 across another
set column_pin_sides {east west east west}

set stage $env(CHECK_STAGE)
source $env(CHECK_SETTINGS)
read_db $env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

proc result {name ok text} {
  global failures
  if {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc box_area {box} {
  return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}

# Sort the instances into macros, taps and other cells
set macros {}
set cells {}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] != "CORE_WELLTAP"} {
    lappend cells $inst
  }
}

# Check the utilization that set the outline, before scan and repair
if {$stage == "floorplan"} {
  set area 0.0
  foreach inst [concat $macros $cells] {
    set area [expr {$area + [box_area [$inst getBBox]]}]
  }
  set utilization [expr {$area / [box_area $core]}]
  result utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.2f%% of the core, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

# Check the macro columns: one bank a column, flush with the core at both sides, channel rows long enough for taps
set columns {}
foreach inst $macros {
  regexp $macro_name_pattern [$inst getName] match bank way
  dict lappend columns [microns [[$inst getBBox] xMin]] [list $bank $inst]
}
set column_x [lsort -real [dict keys $columns]]
result columns [expr {[llength $column_x] == $target_columns}] "[llength $column_x] columns of macros"
set index 0
foreach x $column_x {
  set members [dict get $columns $x]
  set banks [lsort -unique [lmap member $members {lindex $member 0}]]
  result "column $index" [expr {[llength $members] == $target_ways && $banks == $index}] \
    "[llength $members] macros of bank $banks at x $x um"

  # Find the pin side from where the clock pin lies in the macro
  set sides {}
  foreach member $members {
    set inst [lindex $member 1]
    set pin_box [[$inst findITerm clk] getBBox]
    set inst_box [$inst getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set middle [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
    lappend sides [expr {$pin_x < $middle ? "west" : "east"}]
  }
  set sides [lsort -unique $sides]
  result "column $index pins" [expr {$sides == [lindex $column_pin_sides $index]}] "pins on the $sides side"
  incr index
}
if {[llength $column_x] == $target_columns} {
  set macro_width [microns [[[lindex $macros 0] getMaster] getWidth]]
  set west_gap [expr {[lindex $column_x 0] - [microns [$core xMin]]}]
  set east_gap [expr {[microns [$core xMax]] - [lindex $column_x 3] - $macro_width}]
  result "flush columns" [expr {$west_gap < 0.06 && $east_gap < 0.06}] \
    [format "outer columns %.3f and %.3f um from the core edges" $west_gap $east_gap]
  foreach {left right name} {0 1 A 2 3 B} {
    set width [expr {[lindex $column_x $right] - [lindex $column_x $left] - $macro_width}]
    result "channel $name" [expr {$width - 2 * $macro_halo >= $target_row}] \
      [format "%.2f um wide, rows of %.2f um" $width [expr {$width - 2 * $macro_halo}]]
  }
}

# Check the keep-outs: no cell within the halo of a macro
set intrusions 0
foreach macro $macros {
  set box [$macro getBBox]
  set halo [ord::microns_to_dbu $macro_halo]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    if {[$inst getPlacementStatus] == "NONE" || [$inst getPlacementStatus] == "UNPLACED"} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && $x0 < [$cell xMax] && [$cell yMin] < $y1 && $y0 < [$cell yMax]} {
      incr intrusions
    }
  }
}
result keep-outs [expr {$intrusions == 0 && $macro_halo >= 1.0}] "$intrusions cells inside $macro_halo um keep-outs"

# Check each port's edge and layer
set die [$block getDieArea]
set misplaced {}
set high_pins {}
set signal_limit [[[ord::get_db_tech] findLayer $target_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] == "SIGNAL" || [$bterm getSigType] == "CLOCK"} {
        if {$level > $signal_limit} {
          lappend high_pins $name
        }
        set edge other
        if {[$box yMax] == [$die yMax]} {
          set edge north
        } elseif {[$box yMin] == [$die yMin]} {
          set edge south
        }
        foreach {pattern side} $pin_sides {
          if {[string match $pattern $name] && $edge != $side} {
            lappend misplaced "$name on $edge"
          }
        }
      }
    }
  }
}
result "pin sides" [expr {[llength $misplaced] == 0}] "[llength $misplaced] ports off their edge [lrange $misplaced 0 4]"
result "pin layers" [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above $target_signal_layer"

# Check the routing layers of the settings and of the grid
set grid_limit [[[ord::get_db_tech] findLayer $target_grid_layer] getRoutingLevel]
result "signal layers" [expr {[lindex $signal_layers 1] == $target_signal_layer}] "signals up to [lindex $signal_layers 1]"
result "grid pin layer" [expr {$grid_pin_layer == $target_grid_layer}] "grid pins on $grid_pin_layer"
if {$stage == "placed"} {
  foreach net_name $supply_nets {
    set net [$block findNet $net_name]
    set top 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] != "NULL"} {
          set top [expr {max($top, [[$wire getTechLayer] getRoutingLevel])}]
        }
      }
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pin_layers [[$box getTechLayer] getName]
        }
      }
    }
    set pin_layers [lsort -unique $pin_layers]
    result "grid $net_name" [expr {$top == $grid_limit && $pin_layers == $target_grid_layer}] \
      "straps up to level $top, pins on $pin_layers"
  }
}
set high_wires 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] == "SIGNAL" && $wire != "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $signal_limit} {
        incr high_wires
      }
    }
  }
}
result "signal wires" [expr {$high_wires == 0}] "$high_wires signal wire shapes above $target_signal_layer"

# Find the scan flop or output port that a net feeds, looking through buffers and inverters
proc next_in_chain {net out_term} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[lsearch [$net getBTerms] $out_term] >= 0} {
      return port
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] == "SI"} {
        return $inst
      }
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match INV* $master])} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return "NULL"
}

# Check the chains in the placed design: every flop a scan flop, each chain from its scan_in to its scan_out
if {$stage == "placed"} {
  set plain 0
  set scan_flops {}
  set spare_flops {}
  set loose_spares 0
  foreach inst $cells {
    if {[regexp {^spare_g(\d{3})_flop_\d+$} [$inst getName] match group]} {

      # Spare flops stay off the chains, with scan enable and scan input on their group's tie-low net
      lappend spare_flops [$inst getName]
      foreach pin {SE SI} {
        set net [[$inst findITerm $pin] getNet]
        if {$net == "NULL" || [$net getName] != "spare_g${group}_lo"} {
          incr loose_spares
        }
      }
    } elseif {[$inst findITerm SI] != "NULL"} {
      lappend scan_flops [$inst getName]
    } elseif {[$inst findITerm CLK] != "NULL" && [$inst findITerm D] != "NULL"} {
      incr plain
    }
  }
  result "scan flops" [expr {$plain == 0 && [llength $scan_flops] > 0}] "[llength $scan_flops] scan flops, $plain plain flops"

  set visited {}
  set lengths {}
  for {set chain 0} {$chain < $target_chains} {incr chain} {
    set in_term [$block findBTerm "${scan_in_port}\[$chain\]"]
    set out_term [$block findBTerm "${scan_out_port}\[$chain\]"]
    if {$in_term == "NULL" || $out_term == "NULL"} {
      result "chain $chain" 0 "ports missing"
      continue
    }

    # Follow the scan input to each next flop, through buffers, until the scan_out port
    set net [$in_term getNet]
    set length 0
    set ended 0
    while {$net != "NULL" && !$ended && $length <= [llength $scan_flops]} {
      set next [next_in_chain $net $out_term]
      if {$next == "port"} {
        set ended 1
      } elseif {$next != "NULL"} {
        incr length
        dict incr visited [$next getName]
        set net [[$next findITerm QN] getNet]
      } else {
        set net "NULL"
      }
    }
    lappend lengths $length
    result "chain $chain" [expr {$ended && $length > 0}] "$length flops from ${scan_in_port}\[$chain\], [expr {$ended ? {ends at} : {does not reach}}] ${scan_out_port}\[$chain\]"
  }
  set once [llength [lsearch -all -exact [dict values $visited] 1]]
  result "chain cover" [expr {$once == [llength $scan_flops] && [dict size $visited] == [llength $scan_flops]}] \
    "$once of [llength $scan_flops] scan flops on exactly one chain"
  set chained_spares [llength [lmap name $spare_flops {expr {[dict exists $visited $name] ? $name : [continue]}}]]
  result "spare flops" [expr {$loose_spares == 0 && $chained_spares == 0}] \
    "[llength $spare_flops] spare flops, $chained_spares on a chain, $loose_spares scan pins off their tie net"
  if {[llength $lengths] == $target_chains} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    result "chain balance" [expr {$spread <= 1}] "chain lengths $lengths"
  }
  set settings_chains [tcl::mathop::+ {*}[dict values $chains_by_clock]]
  result "chain count" [expr {$settings_chains == $target_chains}] "$settings_chains chains in the settings"
}

if {$failures > 0} {
  puts "check_floorplan: $failures checks FAILED"
  exit 1
}
puts "check_floorplan: all checks passed"
