# Top layout settings

# Setup
set design dir_top
set macro_masters {fakeregfile_128x64}
set slice_master dir_slice
set supply_nets {VDD VDD_DIR VSS}

# Floorplan
# Slices sit in a row, slice 0 at the west. They abut but for the snap to the macro grid, so the
# gaps of under 2.16 um carry no rows and the mesh over the row has no hole.
set core_margin 1.08
set slice_channel 0.0
set maximum_channel 10.0
set west_block 27.0
set south_strip 10.8
set north_band 47.52

# Slices and head buffers stand on multiples of this grid from the die's origin, where the tracks start
set macro_grid 2.16

# Each head buffer stands above its own slice, east of the slice's centre, in the kit's orientation,
# so its pins face the logic to its west
set buffer_name_pattern {head\D*(\d+)}
set buffer_orientation R0
set buffer_offset 12.96

# Keep-outs: slices keep their channels free of rows, buffers keep room for their hold buffers
set slice_halo 3.24
set buffer_halo 1.08

# Pins
set west_pins {clk_* rst_n axi_* irq pwr_* scan_*}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Taps
set tap_distance 24
set tap_master TAPCELL_ASAP7_75t_R

# Routing layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# Power grid: rails and M5 and M6 straps under the top's logic, then M7, M8 and M9 meshes
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 4.32
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set mesh_width 1.6
set mesh_pitch 12.5
set mesh_split_gap 1.0
set bump_pitch 50.0

# Scan: the top's own chains 0 to 3, one clock each; a synchronizer's first stage never ends a chain
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_flop_swap {DFFHQN SDFH}
set chains_by_clock {clk_core 3 clk_cfg 1}
set scan_never_last {u_*_sync.first_stage*}

# Placement
set placement_density 0.6
set clamp_pattern {g_clamp*.u_*_clamp.g_bit*.u_and}
