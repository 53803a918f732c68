# Top metal-only ECO

set timing_corners {slow fast}
source flow/dir_top/settings.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/eco.tcl

# A mode session only times the ECO layout in its mode
if {[info exists env(ECO_MODE)]} {
  eco_time_mode $env(ECO_BUILD) $env(ECO_MODE) $env(SDC_FILES)
  exit
}

read_db $env(ECO_START)
set ::clock_tree_built 1
read_checked_constraints $env(SDC_FILES)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set out $env(ECO_BUILD)
set reports $out/reports
file mkdir $reports
set started [clock seconds]

# Time the release layout
eco_time $reports/before_figures.txt $env(SDC_FILES)

# Find the changed logic and its spares
eco_write_survey $out/survey.tsv $filler_masters
eco_write_slacks $out/slacks.tsv
write_verilog -remove_cells [get_lib_cells $filler_masters] $out/routed.v
eco_find_patch $out $design $env(ECO_TRIAL) $env(ECO_REACH) $env(ECO_CLOCK_STRETCH)

# Connect the spares and route only the nets whose pins changed
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
global_route -start_incremental
set touched [eco_apply_edits $out/edits.tsv]
set destroyed [eco_destroy_wires $touched]
puts "eco: [llength $touched] nets touched, $destroyed wires removed"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set rounds [eco_detailed_route $reports/eco_route_drc.rpt [lindex $signal_layers 0] [lindex $signal_layers 1] \
  $route_iterations]

# Check that every cell stayed and the routing is clean
check_placement -verbose
check_supplies $supply_nets
check_macros {R0}
drt::check_drc -output_file $reports/eco_drc.rpt
set markers [regexp -all -line {^violation type} [read [open $reports/eco_drc.rpt]]]
puts "eco: $markers routing markers"

# Keep tie, clock and unused spare cells from later repairs
lassign [eco_restore_dont_touch] restored marked unmarked

# Write the ECO database, DEF and netlist without fillers
write_db $out/9_eco.odb
write_def $out/9_eco.def
write_verilog -remove_cells [get_lib_cells $filler_masters] $out/9_eco.v

# Time the ECO layout
eco_time $reports/after_figures.txt $env(SDC_FILES)
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/eco_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/eco_hold_paths.txt
set channel [open $reports/eco_layout.txt w]
puts $channel "touched_nets [llength $touched]"
puts $channel "touched [join $touched { }]"
puts $channel "route_rounds $rounds"
puts $channel "routing_markers $markers"
puts $channel "dont_touch_restored $restored"
puts $channel "unused_spares_marked $marked"
puts $channel "unused_spares_unmarked $unmarked"
puts $channel "session_s [expr {[clock seconds] - $started}]"
close $channel
