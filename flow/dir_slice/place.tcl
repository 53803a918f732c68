# Slice placement

source flow/dir_slice/settings.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/common/reports.tcl
source flow/dir_slice/spares.tcl

read_db $env(BLOCK_BUILD)/3_pdn.odb
read_checked_constraints $env(SDC_FILES)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
check_macros $column_orientations

# Keep the bands above and below the macro columns sparse while the cells spread. Macros block
# M1 to M4, so every horizontal wire between the channels and the centre passes through them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict set columns [$box xMin] [$box xMax]
    lappend column_bottoms [$box yMin]
    lappend column_tops [$box yMax]
  }
}
set halo [ord::microns_to_dbu $macro_halo]
set column_bottom [expr {[tcl::mathfunc::min {*}$column_bottoms] - $halo}]
set column_top [expr {[tcl::mathfunc::max {*}$column_tops] + $halo}]
dict for {x0 x1} $columns {
  foreach {y0 y1} [list [$core yMin] $column_bottom $column_top [$core yMax]] {
    lappend band_blockages [create_blockage -region [lmap value [list $x0 $y0 $x1 $y1] {ord::dbu_to_microns $value}] \
      -max_density $band_density]
  }
}

# Place the cells once without the pins, then order the pins along their edges
global_placement -skip_io -density $placement_density
source flow/dir_slice/pins.tcl

# Place for timing and routing
global_placement -timing_driven -routability_driven -density $placement_density

# Drop the blockages, which hold taps under them and so fail the legality checks
foreach blockage $band_blockages {
  odb::dbBlockage_destroy $blockage
}

# Buffer every port, as sign-off asks at each port that switches. Scan inputs drive nothing yet,
# so each enters its chain's first flop directly once stitched.
buffer_ports -inputs -outputs

# Stitch the chains by where the flops landed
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

# Save the database last, so that make sees a stage done only once everything is written
write_db $env(BLOCK_BUILD)/4_place.odb
