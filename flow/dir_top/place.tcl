# Top placement

source flow/dir_top/settings.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/common/reports.tcl
source flow/dir_top/spares.tcl

read_db $env(BLOCK_BUILD)/3_pdn.odb
read_checked_constraints $env(SDC_FILES)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
check_macros {R0}

# Keep every clamp gate as the RTL places it, so slice outputs reach the top's logic only through them
set clamp_cells [get_cells -hierarchical $clamp_pattern]
if {[llength $clamp_cells] == 0} {
  error "place: no clamp cells match $clamp_pattern"
}
set_dont_touch $clamp_cells
puts "place: [llength $clamp_cells] clamp cells kept"

# Recover the slice row's place for the pins
set block [ord::get_db_block]
set slice_x {}
for {set index 0} {$index < 4} {incr index} {
  lappend slice_x [ord::dbu_to_microns [[[$block findInst u_slice$index] getBBox] xMin]]
}
set slice_width [ord::dbu_to_microns [[[ord::get_db] findMaster $slice_master] getWidth]]

# Place the cells once without the pins, then order the pins along their edges
global_placement -skip_io -density $placement_density
source flow/dir_top/pins.tcl

# Place for timing and routing
global_placement -timing_driven -routability_driven -density $placement_density

# Buffer every port, as sign-off asks at each port that switches. Scan inputs drive nothing yet,
# so each enters its chain's first flop directly once stitched.
# The slices' scan outputs leave through kept clamp gates, which buffer_ports passes over, so the
# clamps are freed for this one step and kept again after it
unset_dont_touch $clamp_cells
buffer_ports -inputs -outputs
set_dont_touch $clamp_cells

# Stitch the top's own chains by where the flops landed
stitch_scan_chains $chains_by_clock $scan_in_port $scan_out_port BUFx2_ASAP7_75t_R $scan_never_last
read_checked_constraints $env(SDC_FILES)

# Add the spare groups once the chains are stitched, so that no chain takes a spare flop, and
# before repair, which then places around them
insert_spare_groups $spare_mix $spare_pitch $spare_minimum_cells $spare_regions $spare_keepouts \
  $spare_tie_low $spare_tie_high $spare_row_width
write_spare_list $env(BLOCK_BUILD)/reports/spares_inserted.txt

# Repair slew, load and long wires, the test ports' buffer trees included, then setup
estimate_parasitics -placement
repair_design_with_test_ports $test_ports $env(SDC_FILES)
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies $supply_nets
check_macros {R0}

# Report timing, area and where the units landed
estimate_parasitics -placement
set reports $env(BLOCK_BUILD)/reports
report_worst_paths $reports/place_worst_paths.txt 25
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/place_setup_paths.txt
report_figures $reports/place_figures.txt
report_unit_positions $reports/place_units.txt

# Save the placed netlist and DEF, then the database
write_def $env(BLOCK_BUILD)/4_place.def
write_verilog $env(BLOCK_BUILD)/4_place.v
write_db $env(BLOCK_BUILD)/4_place.odb
