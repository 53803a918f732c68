# Timing and area reports

# Drop the bit indices from the last part of a pin's name, keeping those of the hierarchy
proc bus_name {name} {
  set cut [string last . $name]
  return "[string range $name 0 $cut][regsub -all {\[[0-9]+\]} [string range $name [expr {$cut + 1}] end] {}]"
}

# Write the worst paths as a table, one line for each pair of start and end registers or buses:
# slack, logic stages, how many ends of that pair miss or are within 50 ps, start and end
proc report_worst_paths {file count} {
  set groups {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [expr {[$path_end slack] * 1e12}]
    set from [bus_name [get_full_name [$path_end startpoint]]]
    set to [bus_name [get_full_name [$path_end endpoint]]]
    set key "$from $to"
    if {[dict exists $groups $key]} {
      if {$slack < 50.0} {
        dict with groups $key {
          incr ends
        }
      }
      continue
    }
    if {[dict size $groups] >= $count} {
      continue
    }
    set instances {}
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst != "NULL" && [lsearch $instances $inst] < 0} {
        lappend instances $inst
      }
    }
    dict set groups $key [dict create slack $slack stages [expr {max(0, [llength $instances] - 2)}] ends 1 from $from to $to]
  }
  set channel [open $file w]
  puts $channel [format "%10s %6s %5s  %-48s %s" slack_ps stages ends from to]
  dict for {key group} $groups {
    dict with group {
      puts $channel [format "%10.1f %6d %5d  %-48s %s" $slack $stages $ends $from $to]
    }
  }
  close $channel
}

# Write the figures that the run table takes; cells leave out taps and fillers, utilization counts
# cells, taps and macros over the core
proc report_figures {file} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set die [$block getDieArea]
  set cell_area 0.0
  set macro_area 0.0
  set tap_area 0.0
  set cells 0
  set slvt_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] == "CORE_SPACER"} {
      continue
    } elseif {[$master getType] == "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_cells
      }
    }
  }
  set channel [open $file w]
  puts $channel [format "die_um %.3f %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  puts $channel [format "core_um %.3f %.3f" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
  puts $channel "cells $cells"
  puts $channel [format "slvt_pct %.1f" [expr {100.0 * $slvt_cells / max(1, $cells)}]]
  puts $channel [format "cell_area_um2 %.1f" $cell_area]
  puts $channel [format "macro_area_um2 %.1f" $macro_area]
  puts $channel [format "utilization_pct %.1f" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  puts $channel [format "setup_wns_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  puts $channel [format "setup_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  if {[llength [sta::corners]] > 1} {
    puts $channel [format "hold_wns_ps %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
    puts $channel [format "hold_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
    foreach corner [sta::corners] {
      foreach {kind delay} {setup max hold min} {
        set slacks [lmap path_end [find_timing_paths -path_delay $delay -corner [$corner name] -sort_by_slack] {$path_end slack}]
        if {[llength $slacks] > 0} {
          puts $channel [format "%s_wns_%s_ps %.1f" $kind [$corner name] [expr {[tcl::mathfunc::min {*}$slacks] * 1e12}]]
        }
      }
    }
  }
  close $channel
}

# Write where each unit's registers landed, by the first part of their names
proc report_unit_positions {file} {
  set units {}
  foreach inst [[ord::get_db_block] getInsts] {
    set parts [split [string map {\\ {}} [$inst getName]] .]
    if {[llength $parts] < 2 || [[$inst getMaster] isBlock]} {
      continue
    }
    set unit [lindex $parts 0]
    if {[string match g_* $unit]} {
      set unit [join [lrange $parts 0 1] .]
    }
    lassign [$inst getLocation] x y
    dict update units $unit entry {
      lassign [expr {[info exists entry] ? $entry : {0 0 0}}] count sum_x sum_y
      set entry [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    }
  }
  set channel [open $file w]
  puts $channel [format "%-32s %7s %9s %9s" unit cells x_um y_um]
  dict for {unit entry} $units {
    lassign $entry count sum_x sum_y
    puts $channel [format "%-32s %7d %9.1f %9.1f" $unit $count \
      [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
  }
  close $channel
}
