# Flat timing of the top and its slices

# Select the mode and corner
set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set check [dict get {SS setup FF hold} $corner]
set delay [dict get {setup max hold min} $check]
set top_build $env(FLAT_TOP_BUILD)
set slice_build $env(FLAT_SLICE_BUILD)
set out $env(FLAT_OUT)/${mode}_$corner
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set key "mode $mode corner $corner"
set started [clock milliseconds]

proc progress {text} {
  puts "flat timing: [format %6.1f [expr {([clock milliseconds] - $::started) / 1000.0}]] s $text"
}

# Read the kit at this corner alone, without the slice's abstract or timing views
progress "$mode at $corner, $check check"
set timing_corners [list [dict get {SS slow FF fast} $corner]]
set macro_masters {fakeram7_128x64 fakeregfile_128x64}
set block_views {}
source flow/common/setup.tcl
source flow/common/checks.tcl

# Link the top with the slice's own netlist. The hierarchy is kept, because read_spef -path joins a
# slice's port nets to the top's only through the hierarchical pins.
progress "reading the netlists"
read_verilog $top_build/8_final.v
read_verilog $slice_build/8_final.v
link_design -hier dir_top
foreach slice $slices {
  if {[llength [get_cells -quiet $slice]] != 1} {
    error "flat timing: no instance $slice in the top"
  }
}

# Read the top's hand-off constraints of this mode and corner. They hold the port budgets as
# numbers against the register that the top's sign-off picked at this corner. The project's own
# constraints would pick that register again here, from the mean clock arrival of every register
# of both levels, the slices' included, and so time the top's ports against other budgets than
# the ones that the top was signed off and is handed off with.
set constraints $env(FLAT_SDC)
progress "reading $constraints"
set ::clock_tree_built 1
read_checked_constraints $constraints

# Lift the case analysis of the ports named in FLAT_FREE, so that their paths are timed as data
# against the budgets that the constraints give them. A name that is no port, or a port that the
# constraints hold at no value, stops the session.
set free_ports {}
if {[info exists env(FLAT_FREE)]} {
  set free_ports $env(FLAT_FREE)
}
set channel [open $constraints]
set constraint_text [read $channel]
close $channel
foreach name $free_ports {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    error "flat timing: no port $name to free"
  }
  if {![regexp -line "^set_case_analysis \\S+ \\\[get_ports \\{$name\\}\\\]" $constraint_text]} {
    error "flat timing: $constraints holds $name at no value"
  }
  unset_case_analysis $port
  progress "case analysis lifted on $name"
}
set_propagated_clock [all_clocks]

# Read the top's parasitics, then each slice's under its instance
progress "reading parasitics"
source $platform/setRC.tcl
read_spef $top_build/8_final.spef
foreach slice $slices {
  read_spef -path $slice $slice_build/8_final.spef
}

# Count the drivers left without parasitics
progress "checking the annotation"
report_parasitic_annotation -report_unannotated > ${out}_unannotated.rpt
set channel [open ${out}_unannotated.rpt]
set annotation [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat timing: no annotation counts in ${out}_unannotated.rpt"
}

# Drivers of dangling nets (unused adder carries, macro outputs and input ports that drive
# nothing) have no wire to annotate. Any other driver without parasitics means that a file was not
# read or did not match the netlist.
set loaded 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set port [get_ports -quiet $name]
  if {[llength $port] == 1} {
    set net [get_nets -quiet -of_objects $port]
    if {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net]] > 0} {
      incr loaded
      puts "flat timing: port $name drives a load and has no parasitics"
    }
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [llength [get_pins -of_objects [get_nets -of_objects $pin]]] > 1} {
    incr loaded
    if {$loaded <= 10} {
      puts "flat timing: $name drives a load and has no parasitics"
    }
  }
}
set annotation_line "flat-annotation: $key spef_files [expr {1 + [llength $slices]}] unannotated $unannotated\
  unannotated_loaded $loaded partial $partial"
puts $annotation_line

# Time the whole design
progress "timing"
set worst [expr {[sta::worst_slack_cmd $delay] * 1e12}]
set total [expr {[sta::total_negative_slack_cmd $delay] * 1e12}]
set endpoints [sta::endpoint_count]
set violating [sta::endpoint_violation_count $delay]
set summary_line [format "flat: %s check %s wns_ps %.1f tns_ps %.1f endpoints %d violating %d" \
  $key $check $worst $total $endpoints $violating]
puts $summary_line

# Report the clock trees' insertion delay and skew over both levels
progress "reporting the clock trees"
report_clock_latency -digits 1 > ${out}_clock.rpt
report_clock_skew -$check -digits 1 >> ${out}_clock.rpt

# Write the worst paths in full
progress "writing the worst paths"
set paths ${out}_paths.rpt
report_checks -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $paths

# Find the worst paths into and out of the slices. The clock port is left out, since only the
# clock network passes it.
set crossing_lines {}
foreach direction {input output} name {into out_of} {
  set pins {}
  foreach slice $slices {
    foreach pin [get_pins -filter "direction == $direction" $slice/*] {
      if {[get_name $pin] ne "$slice/clk_core"} {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] == 0} {
    error "flat timing: no $direction pins on the slices"
  }
  progress "finding paths $name the slices through [llength $pins] pins"
  set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack]
  set slacks [lmap path_end $ends {expr {[$path_end slack] * 1e12}}]
  set crossing_worst [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
  set lines [list "flat-crossing: $key direction $name pins [llength $pins] paths [llength $ends]\
    wns_ps $crossing_worst"]
  foreach path_end $ends {
    lappend lines [format "flat-path: %s direction %s slack_ps %.1f from %s to %s" $key $name \
      [expr {[$path_end slack] * 1e12}] [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
  }
  puts [join $lines "\n"]
  lappend crossing_lines {*}$lines
  if {[llength $ends] > 0} {
    report_checks -through $pins -path_delay $delay -group_path_count 2 -endpoint_path_count 1 -sort_by_slack \
      -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $paths
  }
}

# Find the worst paths from each freed port
foreach name $free_ports {
  set ends [find_timing_paths -from [get_ports $name] -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack]
  set slacks [lmap path_end $ends {expr {[$path_end slack] * 1e12}}]
  set from_worst [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
  set lines [list "flat-from: $key port $name paths [llength $ends] wns_ps $from_worst"]
  foreach path_end $ends {
    lappend lines [format "flat-path: %s from %s slack_ps %.1f to %s" $key $name \
      [expr {[$path_end slack] * 1e12}] [get_full_name [$path_end endpoint]]]
  }
  puts [join $lines "\n"]
  lappend crossing_lines {*}$lines
  if {[llength $ends] > 0} {
    report_checks -from [get_ports $name] -path_delay $delay -group_path_count 2 -endpoint_path_count 1 -sort_by_slack \
      -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $paths
  }
}

# Write the summary last, so that a session that stops early leaves none
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set channel [open ${out}.rpt w]
puts $channel $summary_line
puts $channel $annotation_line
puts $channel [join $crossing_lines "\n"]
puts $channel [format "flat-time: %s session_s %.1f" $key $seconds]
close $channel
progress "done, summary in ${out}.rpt"
