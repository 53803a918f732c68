# Hand-off constraints of one level, mode and corner

set level $env(HANDOFF_LEVEL)
set mode $env(HANDOFF_MODE)
set tag $env(HANDOFF_CORNER)
set build $env(HANDOFF_BUILD)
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
source flow/common/checks.tcl
read_db $build/8_final.odb

# Read sign-off's parasitics ahead of the constraints, as sign-off does, so that the clock
# arrivals behind each reference register are the ones it timed
progress "reading $parasitics"
read_spef $parasitics

progress "reading constraints/$level/$mode.sdc"
set ::clock_tree_built 1
read_checked_constraints constraints/$level/$mode.sdc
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
