# Slice fill, final database and timing

set timing_corners {slow fast}
source flow/dir_slice/settings.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/clock.tcl
source flow/common/clock_report.tcl
source flow/common/reports.tcl
source flow/common/routed_repair.tcl

read_db $env(BLOCK_BUILD)/7_route.odb
set ::clock_tree_built 1
read_checked_constraints $env(SDC_FILES)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Fill every gap in the rows, and join the fillers to the supplies
filler_placement $filler_masters
check_supplies $supply_nets
check_placement -verbose
check_macros $column_orientations

# Check the routing with the fillers in place, and count the markers
set reports $env(BLOCK_BUILD)/reports
drt::check_drc -output_file $reports/final_drc.rpt
set markers [regexp -all -line {^violation type} [read [open $reports/final_drc.rpt]]]
puts "final: $markers routing markers"

# Write the final database, DEF and netlist before extraction, which drops the router's patches;
# the netlist leaves the fillers out. They are written under temporary names and renamed last, so that make sees the stage done only
# once every report is written.
set out $env(BLOCK_BUILD)
write_db $out/8_final.odb.part
write_def $out/8_final.def.part
write_verilog -remove_cells [get_lib_cells $filler_masters] $out/8_final.v.part

# Extract the wires in OpenROAD, whose extraction gives sign-off's parasitics, and time both corners
extract_in_openroad [level_lefs] $out/8_final.def.part $out/8_final.spef.part $env(BLOCK_BUILD)/logs/8_extract.log
read_spef $out/8_final.spef.part

# Read the constraints again on the extracted clocks, so that each port budget counts from the
# register nearest the extracted mean arrival, as in sign-off
read_checked_constraints $env(SDC_FILES)
set_propagated_clock [all_clocks]

report_clock_figures $reports/final_clock.txt
report_clock_breakdown $reports/final_clock_breakdown.txt
report_clock_latency -include_internal_latency > $reports/final_clock_latency.txt
report_clock_skew -include_internal_latency > $reports/final_clock_skew.txt
report_worst_paths $reports/final_worst_paths.txt 25
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/final_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.txt
report_figures $reports/final_figures.txt
set figures [open $reports/final_figures.txt a]
puts $figures "routing_markers $markers"
close $figures
puts [read [open $reports/final_clock.txt]]
puts [read [open $reports/final_figures.txt]]

foreach file {8_final.odb 8_final.def 8_final.v 8_final.spef} {
  file rename -force $out/$file.part $out/$file
}
