# Slice placement

source flow/dir_slice/settings.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl

read_db $env(BLOCK_BUILD)/3_pdn.odb
read_checked_constraints $env(SDC_FILES)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
check_macros $column_orientations

# Place the cells once without the pins, then order the pins along their edges
global_placement -skip_io -density $placement_density
source flow/dir_slice/pins.tcl

# Place for timing and routing
global_placement -timing_driven -routability_driven -density $placement_density

# Stitch the chains by where the flops landed
stitch_scan_chains $chains_by_clock $scan_in_port $scan_out_port BUFx2_ASAP7_75t_R $scan_never_last
read_checked_constraints $env(SDC_FILES)

# Repair slew, load and long wires, then setup
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies $supply_nets
check_macros $column_orientations

# Report timing and area
estimate_parasitics -placement
set reports $env(BLOCK_BUILD)/reports
report_worst_paths $reports/place_worst_paths.txt 25
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/place_setup_paths.txt
report_figures $reports/place_figures.txt
report_unit_positions $reports/place_units.txt
puts [read [open $reports/place_figures.txt]]

# Save the placed netlist and DEF
write_def $env(BLOCK_BUILD)/4_place.def
write_verilog $env(BLOCK_BUILD)/4_place.v

# Write the views that the top takes until the slice is routed: an abstract that blocks M1 to M6,
# and a slow timing model with ideal clocks, so figures at the top that use it are estimates
file mkdir $env(BLOCK_BUILD)/views
write_abstract_lef -bloat_occupied_layers $env(BLOCK_BUILD)/views/$design.lef
write_timing_model -library_name ${design}_SS $env(BLOCK_BUILD)/views/${design}_SS.lib

# Save the database last, so that make sees a stage done only once everything is written
write_db $env(BLOCK_BUILD)/4_place.odb
