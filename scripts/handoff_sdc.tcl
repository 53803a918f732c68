# Hand-off constraints of one level, mode and corner
#
# The constraints take their port budgets from the sign-off installation's at_mean_arrival, which
# has one body for OpenROAD and another for tools that lack OpenSTA's inner commands. The make rule
# runs this script in OpenROAD, which reads the routed layout as DEF as sign-off does, for the
# functional modes, and in the layout tool, which reads its database, for the scan mode; the rule
# says why (record "make signoff, fifth run from a clean clone").

set level $env(HANDOFF_LEVEL)
set mode $env(HANDOFF_MODE)
set tag $env(HANDOFF_CORNER)
set parasitics $env(HANDOFF_SPEF)
set out $env(HANDOFF_SDC)
set started [clock milliseconds]

proc progress {text} {
  puts "handoff sdc: [format %6.1f [expr {([clock milliseconds] - $::started) / 1000.0}]] s $text"
}

# Load this corner alone, as sign-off times one corner a session. The register nearest the mean
# clock arrival differs between corners, so each corner gets its own file.
progress "$level $mode at $tag, reading the kit and the routed database"
set timing_corners [list [dict get {SS slow TT typical FF fast} $tag]]
source flow/$level/settings.tcl
source flow/common/setup.tcl
set layout $env(HANDOFF_LAYOUT)
if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}

# Read sign-off's parasitics ahead of the constraints, as sign-off does, so that the clock
# arrivals behind each reference register are the ones it timed
progress "reading $parasitics"
read_spef $parasitics

progress "reading constraints/$level/$mode.sdc"
set ::clock_tree_built 1
# The layout flow and sign-off check the constraints in full; here a name that matches nothing
# or a command left empty stops the file
utl::teeStringBegin
read_sdc constraints/$level/$mode.sdc
set messages [utl::teeStringEnd]
set unmatched 0
foreach line [split $messages "\n"] {
  if {[string match {\[WARNING STA-1122\]*} $line]} {
    continue
  }
  if {[regexp {^\[WARNING STA-\d+\] .*(not found|does nothing|matches nothing|no such)} $line]} {
    puts "handoff sdc: $line"
    incr unmatched
  }
}
if {$unmatched > 0} {
  error "handoff sdc: $unmatched names or commands in constraints/$level/$mode.sdc match nothing"
}
set_propagated_clock [all_clocks]

# Write the constraints as the timer holds them, every budget a number
progress "writing $out"
write_sdc -no_timestamp -digits 6 $out.part
set channel [open $out.part]
set text [read $channel]
close $channel
file delete $out.part

# Replace the writer's leading comments, which name the session's libraries, with a title
regsub {^(\s*#[^\n]*\n)+} $text {} text
set title "# $level $mode constraints at $tag, written from the sign-off constraints"

# Drop the library that the writer names for each driving cell, since an integrator's kit may
# name the corner's libraries otherwise; the cell name alone is unique
regsub -all -line {^(set_driving_cell .*)-library \S+ } $text {\1} text

set channel [open $out w]
puts $channel $title
puts -nonewline $channel $text
close $channel
progress "done"
