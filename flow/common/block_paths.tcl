# The top's side of the paths through the hardened blocks' pins, against the budget that the
# specification (Slice port budgets) gives it

# The hardened blocks' pins that the top's side of a boundary path runs through, as
# instance/pin names: each signal pin of each block instance, with its direction
proc block_signal_pins {} {
  global block_views
  set masters [lmap view $block_views {file tail $view}]
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set direction [$iterm getIoType]
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] == "NULL" || $direction ni {INPUT OUTPUT}} {
        continue
      }
      lappend pins [list "[$inst getName]/[[$iterm getMTerm] getName]" $direction]
    }
  }
  return $pins
}

# The arrival on a path at one of its pins
proc arrival_at_pin {path_end pin_name} {
  foreach point [get_property $path_end points] {
    if {[get_full_name [get_property $point pin]] eq $pin_name} {
      return [get_property $point arrival]
    }
  }
  error "no point of the path at $pin_name"
}

# Hold the top's side of every path from a block's output pin to a register within the budget
# while the stages after the clock tree repair; pins whose name matches ready_pattern get
# ready_budget. Placement goes without these bounds: held there too, they drew the heads' ingress
# logic toward the slices, and the global route missed setup by 549 ps before repair. A path delay
# that counts no clock latency bounds the data from the block's clock pin to each capturing
# register by the block's own delay to its pin, taken on the stage's wires, plus the budget and
# the stage's setup margin. The launch and capture latencies then count for nothing, so the top's
# registers, clocked up to some 200 ps after the slices' pins, can no longer lend these paths
# time. Outputs whose worst path ends at a port keep their port budgets, and inputs are left to the clock's
# own check: their top side is under 530 ps. The final stage, which times the layout as sign-off
# does, reads the constraints without these bounds.
proc budget_block_outputs {corner budget ready_pattern ready_budget margin} {
  set outputs {}
  foreach entry [block_signal_pins] {
    lassign $entry pin_name direction
    if {$direction eq "OUTPUT"} {
      lappend outputs $pin_name
    }
  }
  global timing_corners
  set corner_option [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]

  # Without clock latency, a path's arrival at the pin is the block's own delay to it. Every
  # bound is set before the first is read, since each one makes the timer start again.
  foreach pin_name $outputs {
    set_max_delay -ignore_clock_latency -through [get_pins $pin_name] 1e6
  }
  set bounds {}
  set to_ports {}
  foreach pin_name $outputs {
    set path_end [lindex [find_timing_paths -through [get_pins $pin_name] -path_delay max {*}$corner_option] 0]
    if {$path_end eq ""} {
      error "budget: no path through $pin_name"
    }
    if {[llength [get_ports -quiet [get_full_name [get_property $path_end endpoint]]]] > 0} {
      lappend to_ports $pin_name
      continue
    }
    set pin_budget [expr {[string match $ready_pattern [lindex [split $pin_name /] end]] ? $ready_budget : $budget}]
    lappend bounds $pin_name [expr {[arrival_at_pin $path_end $pin_name] + $pin_budget + $margin}]
  }
  foreach pin_name $to_ports {
    unset_path_exceptions -through [get_pins $pin_name]
  }
  foreach {pin_name bound} $bounds {
    set_max_delay -ignore_clock_latency -through [get_pins $pin_name] $bound
  }
  puts "budget: the top's side of [expr {[llength $bounds] / 2}] block outputs held within $budget ps, ready outputs within $ready_budget ps, margin $margin ps; [llength $to_ports] reach ports: $to_ports"
}

# The clock's arrival at the launching register's clock pin of a path, or the arrival at the
# input port that starts it
proc launch_clock_arrival {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set inst [[ord::get_db_block] findInst [join [lrange [split $start /] 0 end-1] /]]
  if {$inst ne "NULL"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "CLOCK"} {
        return [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
      }
    }
    error "no clock pin on the launching register [$inst getName]"
  }
  return [get_property [lindex [get_property $path_end points] 0] arrival]
}

# Write the top's side of the longest path through each of a hardened block's pins at one
# corner, in ps: the data's delay from an output pin to each capturing register, and from each
# launching register's clock pin to an input pin. The worst-slack path alone would hide a longer
# one to a register clocked later. The paths over the budget are counted at the end.
proc report_block_pin_paths {file corner budget} {
  set channel [open $file w]
  puts $channel "pin\tdirection\ttop_side_ps\tslack_ps\tfrom\tto"
  set over 0
  foreach entry [block_signal_pins] {
    lassign $entry pin_name direction
    set option [expr {$direction eq "OUTPUT" ? "-through" : "-to"}]
    set longest ""
    foreach path_end [find_timing_paths $option [get_pins $pin_name] -path_delay max -corner $corner \
        -group_path_count 100000 -endpoint_path_count 1] {
      set points [get_property $path_end points]
      set last [get_property [lindex $points end] arrival]
      if {$direction eq "OUTPUT"} {
        set top_side [expr {$last - [arrival_at_pin $path_end $pin_name]}]
      } else {
        set top_side [expr {$last - [launch_clock_arrival $path_end]}]
      }
      if {$longest eq "" || $top_side > [lindex $longest 0]} {
        set longest [list $top_side $path_end]
      }
    }
    if {$longest eq ""} {
      continue
    }
    lassign $longest top_side path_end
    if {$top_side > $budget} {
      incr over
    }
    puts $channel [format "%s\t%s\t%.1f\t%.1f\t%s\t%s" $pin_name [string tolower $direction] $top_side \
      [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
  puts $channel "# $over paths over $budget ps"
  close $channel
}
