# Clock tree breakdown

# Write a table, for every clock and corner, of the tree's cells and depths, the arrivals at its
# sinks and the delay of each stage from the port to the registers. Arrivals are read from
# report_arrival as report_clock_figures reads them; a row's minimum is the earliest early arrival
# or delay, its mean the mean of the midway values and its maximum the latest late one.
proc report_clock_breakdown {file} {
  set block [ord::get_db_block]
  set scenes [lmap scene [sta::scenes] {$scene name}]

  # Read the early and late arrival of a clock's rising edge at a pin, once for each corner
  set arrival_cache [dict create]
  set read_arrival {{point clock_name scene_name} {
    upvar 1 arrival_cache cache
    lassign $point iterm inverted
    set key "$iterm $inverted $clock_name $scene_name"
    if {[dict exists $cache $key]} {
      return [dict get $cache $key]
    }
    set pin [sta::db_to_sta_pin $iterm]
    with_output_to_variable text [list report_arrival -scene $scene_name -digits 3 $pin]
    set head "($clock_name ^) "
    set at [string first $head $text]
    set rest [string range $text [expr {$at + [string length $head]}] end]
    if {$at < 0 || ![regexp {^r (\S+):(\S+) f (\S+):(\S+)} $rest match rise_early rise_late fall_early fall_late]} {
      error "clock: no arrival of $clock_name at [get_full_name $pin] in $scene_name"
    }
    set early [expr {$inverted ? $fall_early : $rise_early}]
    set late [expr {$inverted ? $fall_late : $rise_late}]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "clock: arrival of $clock_name at [get_full_name $pin] in $scene_name reads $early:$late"
    }
    dict set cache $key [list $early $late]
    return [list $early $late]
  }}

  # Reduce early and late pairs to a count, the earliest, the mean of the midways and the latest
  set summarize {{pairs} {
    if {[llength $pairs] == 0} {
      return [list 0 - - -]
    }
    set earliest [tcl::mathfunc::min {*}[lmap pair $pairs {lindex $pair 0}]]
    set latest [tcl::mathfunc::max {*}[lmap pair $pairs {lindex $pair 1}]]
    set middles [lmap pair $pairs {expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}}]
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    return [list [llength $pairs] [format %.1f $earliest] [format %.1f $mean] [format %.1f $latest]]
  }}

  # Find the row of hardened blocks, against which registers are grouped north and south
  set hardened {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch -exact $::macro_masters [$master getName]] < 0} {
      lappend hardened $inst
    }
  }
  if {[llength $hardened] > 0} {
    set row_west [tcl::mathfunc::min {*}[lmap inst $hardened {[$inst getBBox] xMin}]]
    set row_east [tcl::mathfunc::max {*}[lmap inst $hardened {[$inst getBBox] xMax}]]
    set row_south [tcl::mathfunc::min {*}[lmap inst $hardened {[$inst getBBox] yMin}]]
    set row_north [tcl::mathfunc::max {*}[lmap inst $hardened {[$inst getBBox] yMax}]]
  }

  # Padding cells stand side by side, while the trunk's repeaters stand tens of microns apart
  set padding_reach [ord::microns_to_dbu 10.0]

  set channel [open $file w]
  set line "%-9s %-6s %-8s %-66s %6s %8s %8s %8s"
  puts $channel [format $line clock corner section item count min_ps mean_ps max_ps]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set sources [get_property $clock sources]
    if {[llength $sources] == 0} {
      continue
    }
    set port [$block findBTerm [get_full_name [lindex $sources 0]]]
    if {$port == "NULL" || [$port getNet] == "NULL"} {
      error "clock: $clock_name does not start at a connected port"
    }

    # Collect the clock pins that timing takes for registers of this clock
    set register_pins [dict create]
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      set iterm [sta::sta_to_db_pin $pin]
      if {![[[$iterm getInst] getMaster] isBlock]} {
        dict set register_pins $iterm 1
      }
    }

    # Walk the tree from the port one level at a time. Each sink keeps its depth in cells, its
    # polarity and the trail of pins above it: the leaf cell's input, the first clock gate's input
    # and the nearest clock gate's output.
    set cells [dict create]
    set sinks [dict create registers {} macros {} blocks {} others {}]
    set seen [dict create]
    set frontier [list [list [$port getNet] 0 0 {}]]
    while {[llength $frontier] > 0} {
      set next {}
      foreach item $frontier {
        lassign $item net depth inverted trail
        if {[dict exists $seen $net] || $depth > 200} {
          error "clock: the tree of $clock_name loops at net [$net getName]"
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master_name [[$inst getMaster] getName]
          set sink [list $iterm $depth $inverted $trail]
          if {[[$inst getMaster] isBlock]} {
            set kind [expr {[lsearch -exact $::macro_masters $master_name] >= 0 ? "macros" : "blocks"}]
            dict lappend sinks $kind $sink
            continue
          }
          if {[dict exists $register_pins $iterm]} {
            dict lappend sinks registers $sink
            continue
          }
          set output "NULL"
          foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] != "NULL"} {
              set output $pin
            }
          }
          if {$output == "NULL" || ![regexp {^(ICG|BUF|CKBUF|INV|CKINV|HB)} $master_name match prefix]} {
            dict lappend sinks others $sink
            continue
          }

          # Record the clock cell and go on below it
          set kind [dict get {ICG gate BUF buffer CKBUF buffer INV inverter CKINV inverter HB hold} $prefix]
          set output_net [$output getNet]
          set fanout [llength [$output_net getBTerms]]
          foreach pin [$output_net getITerms] {
            incr fanout [$pin isInputSignal]
          }
          set box [$inst getBBox]
          set output_inverted [expr {$inverted ^ ($kind == "inverter")}]
          set below $trail
          dict set below leaf_input [list $iterm $inverted]
          dict lappend below path [$inst getName]
          set gate_level [expr {[dict exists $trail gate_level] ? [dict get $trail gate_level] : 0}]
          if {$kind == "gate"} {
            incr gate_level
            dict set below gate_level $gate_level
            if {![dict exists $trail gate_input]} {
              dict set below gate_input [list $iterm $inverted]
            }
            dict set below gate_output [list $output $output_inverted]
          }
          dict set cells [$inst getName] [dict create kind $kind master $master_name depth $depth \
            input [list $iterm $inverted] output [list $output $output_inverted] fanout $fanout \
            gate_level $gate_level x [expr {([$box xMin] + [$box xMax]) / 2}] y [expr {([$box yMin] + [$box yMax]) / 2}]]
          lappend next [list $output_net [expr {$depth + 1}] $output_inverted $below]
        }
      }
      set frontier $next
    }

    # Sort the macro and block pins by name
    foreach kind {macros blocks} {
      set named [lmap sink [dict get $sinks $kind] {list [get_full_name [sta::db_to_sta_pin [lindex $sink 0]]] $sink}]
      dict set sinks $kind [lmap item [lsort -dictionary -index 0 $named] {lindex $item 1}]
    }

    # Stop unless the walk reached every register that timing clocks by this clock
    set reached [llength [dict get $sinks registers]]
    if {$reached == 0} {
      error "clock: $clock_name clocks no register, and its tree reaches [llength [dict get $sinks others]] other loads"
    }
    if {$reached != [dict size $register_pins]} {
      error "clock: the tree of $clock_name reaches $reached of its [dict size $register_pins] registers"
    }

    # Link each buffer that drives one close buffer of fanout one alone; runs of links, and any
    # hold buffer, are the padding chains
    set links [dict create]
    set linked [dict create]
    dict for {name cell} $cells {
      if {[dict get $cell kind] == "gate" || [dict get $cell fanout] != 1} {
        continue
      }
      set load ""
      foreach pin [[[lindex [dict get $cell output] 0] getNet] getITerms] {
        if {[$pin isInputSignal]} {
          set load [[$pin getInst] getName]
        }
      }
      if {$load == "" || ![dict exists $cells $load]} {
        continue
      }
      set next_cell [dict get $cells $load]
      set distance [expr {abs([dict get $cell x] - [dict get $next_cell x]) + abs([dict get $cell y] - [dict get $next_cell y])}]
      if {[dict get $next_cell kind] != "gate" && [dict get $next_cell fanout] == 1 && $distance <= $padding_reach} {
        dict set links $name $load
        dict set linked $load 1
      }
    }
    set chains {}
    set padding [dict create]
    dict for {name cell} $cells {
      if {[dict exists $linked $name]} {
        continue
      }
      set chain [list $name]
      while {[dict exists $links [lindex $chain end]]} {
        lappend chain [dict get $links [lindex $chain end]]
      }
      if {[llength $chain] > 1 || [dict get $cell kind] == "hold"} {
        lappend chains $chain
        foreach member $chain {
          dict set padding $member 1
        }
      }
    }

    # Find the root buffer: the first cell below the port that is no padding
    set root ""
    set net [$port getNet]
    while {$root == ""} {
      set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
      set name [expr {[llength $loads] == 1 ? [[[lindex $loads 0] getInst] getName] : ""}]
      if {$name == "" || ![dict exists $cells $name]} {
        break
      }
      if {![dict exists $padding $name]} {
        set root $name
        break
      }
      set net [[lindex [dict get $cells $name output] 0] getNet]
    }

    # Count the clock cells by kind
    set counts [dict create buffers 0 gates 0 nested_gates 0 padding [dict size $padding] unloaded 0]
    dict for {name cell} $cells {
      if {[dict get $cell fanout] == 0} {
        dict incr counts unloaded
      }
      if {[dict get $cell kind] == "gate"} {
        dict incr counts gates
        if {[dict get $cell gate_level] > 1} {
          dict incr counts nested_gates
        }
      } elseif {![dict exists $padding $name]} {
        dict incr counts buffers
      }
    }
    set rows {}
    lappend rows [list - cells "port $clock_name" 1]
    if {$root != ""} {
      lappend rows [list - cells "root buffer $root ([dict get $cells $root master])" 1]
    }
    lappend rows [list - cells "clock buffers and inverters" [dict get $counts buffers]]
    lappend rows [list - cells "clock gates" [dict get $counts gates]]
    lappend rows [list - cells "clock gates behind another clock gate" [dict get $counts nested_gates]]
    lappend rows [list - cells "delay cells (hold buffers and padding chains)" [dict get $counts padding]]
    lappend rows [list - cells "padding chains" [llength $chains]]
    lappend rows [list - cells "clock cells in all" [dict size $cells]]
    lappend rows [list - cells "clock cells that drive no load" [dict get $counts unloaded]]
    foreach {kind label} {registers "register clock pins" macros "macro clock pins" blocks "hardened block clock pins" others "other loads"} {
      lappend rows [list - sinks $label [llength [dict get $sinks $kind]]]
    }
    foreach sink [dict get $sinks others] {
      lappend rows [list - sinks "other load [get_full_name [sta::db_to_sta_pin [lindex $sink 0]]]" 1]
    }

    # Count the registers at each depth
    set depths [dict create]
    foreach sink [dict get $sinks registers] {
      dict incr depths [lindex $sink 1]
    }
    foreach depth [lsort -integer [dict keys $depths]] {
      lappend rows [list - depth "registers behind $depth clock cells" [dict get $depths $depth]]
    }
    foreach kind {blocks macros} {
      foreach sink [dict get $sinks $kind] {
        lappend rows [list - depth "[get_full_name [sta::db_to_sta_pin [lindex $sink 0]]] behind [lindex $sink 1] clock cells" 1]
      }
    }

    # Group the registers by place around the block row and by gating
    set groups [dict create "registers" {}]
    if {[llength $hardened] > 0} {
      foreach side {west north south east} {
        dict set groups "registers $side of the block row" {}
      }
      dict set groups "registers between the blocks" {}
    }
    dict set groups "registers behind a clock gate" {}
    dict set groups "registers without a clock gate" {}
    foreach sink [dict get $sinks registers] {
      dict lappend groups "registers" $sink
      if {[llength $hardened] > 0} {
        set box [[[lindex $sink 0] getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x <= $row_west} {
          set place "registers west of the block row"
        } elseif {$x >= $row_east} {
          set place "registers east of the block row"
        } elseif {$y >= $row_north} {
          set place "registers north of the block row"
        } elseif {$y <= $row_south} {
          set place "registers south of the block row"
        } else {
          set place "registers between the blocks"
        }
        dict lappend groups $place $sink
      }
      set gated [dict exists [lindex $sink 3] gate_output]
      dict lappend groups [expr {$gated ? "registers behind a clock gate" : "registers without a clock gate"}] $sink
    }

    set at [list apply $read_arrival]
    set point_of {{sink} {list [lindex $sink 0] [lindex $sink 2]}}

    # Add up the delay of the padding cells above a sink
    set padding_above {{sink padding_delays} {
      set early 0.0
      set late 0.0
      set trail [lindex $sink 3]
      foreach name [expr {[dict exists $trail path] ? [dict get $trail path] : {}}] {
        if {[dict exists $padding_delays $name]} {
          set early [expr {$early + [lindex [dict get $padding_delays $name] 0]}]
          set late [expr {$late + [lindex [dict get $padding_delays $name] 1]}]
        }
      }
      return [list $early $late]
    }}
    foreach scene_name $scenes {

      # Read the arrivals at each level of clock cells, and the delay of each padding cell
      set levels [dict create]
      set padding_delays [dict create]
      dict for {name cell} $cells {
        lassign [{*}$at [dict get $cell input] $clock_name $scene_name] input_early input_late
        lassign [{*}$at [dict get $cell output] $clock_name $scene_name] output_early output_late
        dict lappend levels [expr {[dict get $cell depth] + 1}] [list $output_early $output_late]
        if {[dict exists $padding $name]} {
          dict set padding_delays $name [list [expr {$output_early - $input_early}] [expr {$output_late - $input_late}]]
        }
      }
      foreach level [lsort -integer [dict keys $levels]] {
        lappend rows [list $scene_name arrival "outputs of clock cells at level $level" {*}[apply $summarize [dict get $levels $level]]]
      }

      # Read the arrivals at the root, the blocks, the macros and the clock gates
      if {$root != ""} {
        set pairs [list [{*}$at [dict get $cells $root output] $clock_name $scene_name]]
        lappend rows [list $scene_name stage "port to root buffer output" {*}[apply $summarize $pairs]]
      }
      foreach kind {blocks macros} label {"hardened block" "macro"} {
        set pairs {}
        foreach sink [dict get $sinks $kind] {
          set pair [{*}$at [apply $point_of $sink] $clock_name $scene_name]
          lappend pairs $pair
          set pin_name [get_full_name [sta::db_to_sta_pin [lindex $sink 0]]]
          lappend rows [list $scene_name arrival "$label $pin_name" {*}[apply $summarize [list $pair]]]
          if {[llength $chains] > 0} {
            set padded [apply $padding_above $sink $padding_delays]
            lappend rows [list $scene_name stage "$pin_name: padding on the path" {*}[apply $summarize [list $padded]]]
          }
        }
        if {[llength $pairs] > 1} {
          lappend rows [list $scene_name arrival "${label}s" {*}[apply $summarize $pairs]]
        }
      }
      set gate_inputs [dict create]
      set gate_outputs {}
      set gate_delays {}
      dict for {name cell} $cells {
        if {[dict get $cell kind] != "gate"} {
          continue
        }
        lassign [{*}$at [dict get $cell input] $clock_name $scene_name] input_early input_late
        lassign [{*}$at [dict get $cell output] $clock_name $scene_name] output_early output_late
        dict lappend gate_inputs [dict get $cell gate_level] [list $input_early $input_late]
        lappend gate_outputs [list $output_early $output_late]
        lappend gate_delays [list [expr {$output_early - $input_early}] [expr {$output_late - $input_late}]]
      }
      foreach level [lsort -integer [dict keys $gate_inputs]] {
        lappend rows [list $scene_name stage "port to clock gate input, gate level $level" {*}[apply $summarize [dict get $gate_inputs $level]]]
      }
      if {[llength $gate_delays] > 0} {
        lappend rows [list $scene_name stage "clock gate, clock input to output" {*}[apply $summarize $gate_delays]]
        lappend rows [list $scene_name arrival "clock gate outputs" {*}[apply $summarize $gate_outputs]]
      }

      # Split the registers' arrivals at the leaf cell, at the nearest gate and by padding
      dict for {group members} $groups {
        set arrivals {}
        set trunks {}
        set leaves {}
        set gated {}
        set paddings {}
        foreach sink $members {
          lassign [{*}$at [apply $point_of $sink] $clock_name $scene_name] early late
          lappend arrivals [list $early $late]
          set trail [lindex $sink 3]
          if {[dict exists $trail leaf_input]} {
            lassign [{*}$at [dict get $trail leaf_input] $clock_name $scene_name] leaf_early leaf_late
            lappend trunks [list $leaf_early $leaf_late]
            lappend leaves [list [expr {$early - $leaf_early}] [expr {$late - $leaf_late}]]
          }
          if {[dict exists $trail gate_output]} {
            lassign [{*}$at [dict get $trail gate_output] $clock_name $scene_name] gate_early gate_late
            lappend gated [list [expr {$early - $gate_early}] [expr {$late - $gate_late}]]
          }
          lappend paddings [apply $padding_above $sink $padding_delays]
        }
        lappend rows [list $scene_name arrival $group {*}[apply $summarize $arrivals]]
        if {[llength $members] == 0} {
          continue
        }
        lappend rows [list $scene_name stage "$group: port to leaf cell input" {*}[apply $summarize $trunks]]
        lappend rows [list $scene_name stage "$group: leaf cell input to register" {*}[apply $summarize $leaves]]
        if {[llength $gated] > 0} {
          lappend rows [list $scene_name stage "$group: clock gate output to register" {*}[apply $summarize $gated]]
        }
        if {[llength $chains] > 0} {
          lappend rows [list $scene_name stage "$group: padding on the path" {*}[apply $summarize $paddings]]
        }
      }

      # Time each padding chain from its first input to its last output
      foreach chain $chains {
        set first [dict get $cells [lindex $chain 0]]
        set last [dict get $cells [lindex $chain end]]
        lassign [{*}$at [dict get $first input] $clock_name $scene_name] input_early input_late
        lassign [{*}$at [dict get $last output] $clock_name $scene_name] output_early output_late
        set span [ord::dbu_to_microns [expr {abs([dict get $first x] - [dict get $last x]) + abs([dict get $first y] - [dict get $last y])}]]
        set label [format "padding chain from %s, %d cells over %.1f um" [lindex $chain 0] [llength $chain] $span]
        set delay [list [expr {$output_early - $input_early}] [expr {$output_late - $input_late}]]
        lappend rows [list $scene_name stage $label [llength $chain] {*}[lrange [apply $summarize [list $delay]] 1 end]]
      }
    }

    # Write the clock's rows
    foreach row $rows {
      lassign $row scene_name section item count minimum mean maximum
      foreach name {minimum mean maximum} {
        if {[set $name] == ""} {
          set $name -
        }
      }
      puts $channel [format $line $clock_name $scene_name $section $item $count $minimum $mean $maximum]
    }
  }
  close $channel
  puts "clock: breakdown of [llength [all_clocks]] clocks at [llength $scenes] corners in $file"
}
