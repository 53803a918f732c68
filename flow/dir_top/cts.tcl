# Top clock tree and timing repair

set timing_corners {slow fast}
source flow/dir_top/settings.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/clock.tcl
source flow/common/reports.tcl
source flow/common/block_paths.tcl

read_db $env(BLOCK_BUILD)/4_place.odb
read_checked_constraints $env(SDC_FILES)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Price clock wires on the layer they are routed on; the platform's clock value is 2.7 times M5's
set_wire_rc -clock -layer $clock_rc_layer

# Build the register tree with the head buffers' clock pins off it, then hang them on its leaves.
# Left on, they get a macro tree of their own that clocks them apart from their registers.
# Skew that the tree lends to late paths stays within the bound, and the tree is kept as built.
set macro_clocks [detach_clock_pins $macro_masters $macro_clock_pins]

# Feed the slices from a trunk of their own, placed before the tree and kept through it. The tree
# then balances the registers against the trunk and the latency that the slices' timing views give.
set slice_clocks [detach_clock_pins $trunk_masters [list $trunk_pin]]
build_block_trunk $slice_clocks $trunk_port $trunk_buffer $trunk_repeater_um $trunk_y_um
detailed_placement
keep_clock_cells clkbuf_trunk*
set_net_routing -layers $trunk_layers [get_nets clkbuf_trunk*]
clock_tree_synthesis -max_skew $clock_max_skew -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_max_diameter $clock_cluster_diameter
attach_clock_pins $macro_clocks $macro_clock_buffer $macro_clock_levels

# Delay clk_cfg at its root to meet clk_core, whose registers sit late behind the slices' own
# latency. The two clocks are timed together and their trees are built apart, so an early clk_cfg
# would cost every path between them.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
delay_clock_to $delayed_clock $reference_clock $clock_delay_offset $clock_delay_cell $clock_delay_stage $clock_trim_cell \
  $clock_trim_stage
detailed_placement
freeze_clock_tree

# Time the ports from the tree's mean arrival, as sign-off does
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_checked_constraints $env(SDC_FILES)
budget_block_outputs slow $block_path_budget $block_ready_pattern $block_ready_budget $setup_margin

# Repair slew and load, then setup and hold at both corners. The margins leave room for
# the wires that routing adds and for the hold that flat timing reads worse.
estimate_parasitics -placement
repair_design_with_test_ports $test_ports $env(SDC_FILES)
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_enable_hold $scan_enable_port $env(SDC_FILES) $hold_margin $enable_hold_cell $enable_block_hold_cells
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
check_supplies $supply_nets

# Report the tree and timing at each corner
estimate_parasitics -placement
set reports $env(BLOCK_BUILD)/reports
report_clock_figures $reports/cts_clock.txt
report_clock_latency > $reports/cts_clock_latency.txt
report_clock_skew > $reports/cts_clock_skew.txt
report_worst_paths $reports/cts_worst_paths.txt 25
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/cts_hold_paths.txt
report_figures $reports/cts_figures.txt
puts [read [open $reports/cts_clock.txt]]
puts [read [open $reports/cts_figures.txt]]

write_db $env(BLOCK_BUILD)/5_cts.odb
