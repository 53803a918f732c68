# Top global route and repair on its wires

set timing_corners {slow fast}
source flow/dir_top/settings.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl
source flow/common/block_paths.tcl

read_db $env(BLOCK_BUILD)/5_cts.odb
set ::clock_tree_built 1
read_checked_constraints $env(SDC_FILES)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_rc_layer
budget_block_outputs slow $block_path_budget $block_ready_pattern $block_ready_budget $setup_margin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Route on the gcell grid; a route that overflows stops the stage, with its congestion report
set reports $env(BLOCK_BUILD)/reports
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose

# Repair on the routes' wires, then route the nets that the repair changed
estimate_parasitics -global_routing
repair_design_with_test_ports $test_ports $env(SDC_FILES)
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt
check_placement -verbose
check_supplies $supply_nets

# Report timing on the routes
estimate_parasitics -global_routing
report_worst_paths $reports/grt_worst_paths.txt 25
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/grt_hold_paths.txt
report_figures $reports/grt_figures.txt
puts [read [open $reports/grt_figures.txt]]

write_db $env(BLOCK_BUILD)/6_grt.odb
