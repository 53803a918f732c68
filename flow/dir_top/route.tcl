# Top detailed route

set timing_corners {slow fast}
source flow/dir_top/settings.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/routed_repair.tcl
source flow/common/block_paths.tcl

read_db $env(BLOCK_BUILD)/6_grt.odb
set ::clock_tree_built 1
read_checked_constraints $env(SDC_FILES)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
budget_block_outputs slow $block_path_budget $block_ready_pattern $block_ready_budget $extracted_setup_margin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Route along the global routes' guides, and write the markers that remain
set reports $env(BLOCK_BUILD)/reports
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1] \
  -droute_end_iter $route_iterations \
  -verbose 1

# Repair timing on the extracted wires where the router has a step of its own for it, which
# the make include names; it reroutes what it changes and keeps a round only where it gains. The
# constraints are read again on the extracted clocks first, so that each port budget counts from
# the register nearest the extracted mean arrival, as in sign-off.
if {[info exists env(ROUTE_HOOK)] && $env(ROUTE_HOOK) != ""} {
  set_extraction_rules_file $platform/rcx_patterns.rules
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  read_checked_constraints $env(SDC_FILES)
  set_propagated_clock [all_clocks]
  source $env(ROUTE_HOOK)
} else {
  puts "route: no repair on the routed wires"
}

# Repair again on OpenROAD's extraction, which matches sign-off's where the router's does not on long
# clock nets, until both margins hold
set work $env(BLOCK_BUILD)/route_extracted
set route_args [list -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -droute_end_iter $route_iterations]
set kept [repair_on_extraction [level_lefs] $work $env(SDC_FILES) $extracted_setup_margin $hold_margin \
  $extracted_repair_rounds $route_args]
if {$kept != ""} {
  file rename -force $kept $env(BLOCK_BUILD)/7_route.odb
} else {
  write_db $env(BLOCK_BUILD)/7_route.odb
}
