# Read-back timing of the hand-off package

set level $env(HANDOFF_LEVEL)
set mode $env(HANDOFF_MODE)
set tag $env(HANDOFF_CORNER)
set package $env(HANDOFF_PACKAGE)
set out $env(HANDOFF_REPORT)
set started [clock milliseconds]

proc progress {text} {
  puts "handoff read-back: [format %6.1f [expr {([clock milliseconds] - $::started) / 1000.0}]] s $text"
}

# Stop before reading anything when a package file is missing
set netlist $package/$level.v
set parasitics $package/$level.spef
set constraints $package/${level}_${mode}_$tag.sdc
set block_views {}
if {$level eq "dir_top"} {
  set block_views [list $package/dir_slice]
  set needed [list $netlist $parasitics $constraints $package/dir_slice.lef $package/dir_slice_$tag.lib]
} else {
  set needed [list $netlist $parasitics $constraints]
}
foreach file $needed {
  if {![file exists $file]} {
    error "handoff read-back: the package has no [file tail $file]"
  }
}

# Read the kit at this corner alone, and the slice's own views from the package
progress "$level $mode at $tag, reading the kit"
set timing_corners [list [dict get {SS slow TT typical FF fast} $tag]]
set macro_masters [dict get {dir_top {fakeregfile_128x64} dir_slice {fakeram7_128x64}} $level]
source flow/common/setup.tcl

progress "reading $netlist"
read_verilog $netlist
link_design $level

# Read the constraints ahead of the parasitics, since a load set later is timed wrongly until the
# parasitics are read again
progress "reading $constraints"
read_sdc $constraints
progress "reading $parasitics"
read_spef $parasitics

# Count the loaded drivers without parasitics
report_parasitic_annotation > $out.annotation
set channel [open $out.annotation]
set annotation [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "handoff read-back: no annotation count"
}

progress "timing"
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set line [format "readback: level %s mode %s corner %s setup_ps %.3f hold_ps %.3f unannotated %d" \
  $level $mode $tag $setup $hold $unannotated]
puts $line
report_checks -path_delay max -format full_clock_expanded -digits 3 > $out.paths
report_checks -path_delay min -format full_clock_expanded -digits 3 >> $out.paths

# Write the summary last, so that a session that stops early leaves none
set channel [open $out.part w]
puts $channel $line
close $channel
file rename -force $out.part $out
progress "done"
