# Top layout settings

# Setup
set design dir_top
set macro_masters {fakeregfile_128x64}
set slice_master dir_slice
set supply_nets {VDD VDD_DIR VSS}

# The hardened slice: its abstract and a timing view for each corner, from its own layout
set block_views [list $env(SLICE_VIEWS)/$slice_master]

# Floorplan
# Slices sit in a row, slice 0 at the west. They abut but for the snap to the macro grid, so the
# gaps of under 2.16 um carry no rows and the mesh over the row has no hole.
set core_margin 1.08

# Outline frozen with the RTL, so that no later synthesis moves it: the core of the fourth make
# signoff, a die of 650.808 x 200.880 um
set frozen_core_width 648.648
set frozen_core_height 198.72
set slice_channel 0.0
set maximum_channel 10.0
set west_block 27.0
set south_strip 10.8

# The slices block M1 to M6 and M7 runs north to south, so every wire between heads and slices
# runs along the north band. Each head buffer's cut of it, less the buffer's 33.6 um, must carry
# about 1,500 nets: at 47.52 um global routing could not finish, at 58.32 the narrower die of
# the twelve-entry slices left the detailed route with faults, and 64.8 routes clean.
set north_band 64.8

# Slices and head buffers stand on multiples of this grid from the die's origin, where the tracks start
set macro_grid 2.16

# Each head buffer stands above its own slice, east of the slice's centre, in the kit's orientation,
# so its pins face the logic to its west
set buffer_name_pattern {head\D*(\d+)}
set buffer_orientation R0
set buffer_offset 12.96

# The buffers' pins stand 0.144 um apart on their west edge, on M4. Shifted half an M5 pitch off the
# macro grid, no M5 track runs over them and the router reaches them along M4; on the grid it drops
# vias onto them from M5 and leaves hundreds of spacing faults between neighbouring pins.
set buffer_track_shift 0.024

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
# M7 is at most 0.544 um wide (the kit's width table and its DRC deck), so the slices' pairs come
# every 2.592 um, half the 5.184 um that divides the slice pitch
set m7_slice_strap_width 0.544
set m7_slice_strap_gap 0.3
set m7_slice_strap_pitch 2.592
set m7_slice_margin 3.0
# The analysis takes each head buffer's current at one point of its centre strap, which spreads it
# to six M6 straps through the M5 strap's vias. At 0.408 um head buffer 2 read 10.7 mV of the 11.2 mV
# limit; at 0.792 um, in the kit's width table, it reads 10.0 mV and the north band still routes clean.
set buffer_m5_width 0.792
set buffer_m5_spacing 0.096
set buffer_m5_pitch 8.0

# The buffer's VDD strap is centred on the buffer, half its 8.36 um width from its west edge, with a
# VSS strap at the spacing to each side. The offsets give the straps' centre lines.
set buffer_m5_offset 4.18
set mesh_width 2.0
set mesh_pitch 6.0
set mesh_split_gap 1.0
set bump_pitch 50.0

# Bump columns sit this far from the die's west edge, so that the three columns over each slice
# leave it no more than 36 um without a bump at either side
set bump_offset_x 14.0
set bump_offset_y 25.0
set bump_pad 16.0

# Scan: the top's own chains 0 to 3, one clock each; a synchronizer's first stage never ends a chain
set scan_enable_port scan_en

# Delay cell in front of a test enable that scan_en reaches too early for hold (review row CR-6)
set enable_hold_cell HB4xp67_ASAP7_75t_L

# Delay cells in front of each slice's scan enable pin. The slices' views carry no hold check on
# it, and without one flat timing read the enable's hold into a slice's scan flops 0.3 ps short
# at FF.
set enable_block_hold_cells 1

# Ports that the functional constraints hold by case analysis; repairs lift it to buffer their trees
set test_ports {scan_en scan_mode}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_flop_swap {DFFHQN SDFH}
set clock_gate_pattern ICGx*
set clock_gate_test_pin SE
set chains_by_clock {clk_core 3 clk_cfg 1}
set scan_never_last {u_*_sync.first_stage*}

# Placement
set placement_density 0.6
set clamp_pattern {g_clamp*.u_*_clamp.g_bit*.u_and}

# Clock tree
set macro_clock_pins {wclk rclk}
set clock_rc_layer M5
set clock_max_skew 30

# Leaf clusters at most this wide, in um, so that none straddles a block or buffer that blocks M4
set clock_cluster_diameter 10
# LVT clock cells: RVT ones took 60 to 85 ps a stage at SS, and leak little at this count
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set macro_clock_buffer BUFx8_ASAP7_75t_L
set macro_clock_levels 1

# Slice clock trunk: repeaters from the port to the middle of the slice row just north of it, then
# a buffer between each pair of slices, so that all four pins are clocked together and early
set trunk_masters {dir_slice}
set trunk_pin clk_core
set trunk_port clk_core
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_repeater_um 120
set trunk_y_um 138
set trunk_layers M6-M7

# clk_cfg's tree is delayed at its root to meet clk_core's, by a chain of the trees' own LVT
# buffers, so that the delay scales over the corners as the trees do. An RVT chain that met
# clk_core at SS left clk_cfg 63 ps early at FF, and LVT hold buffers 22 ps early at TT and 29 ps
# at FF (review row CR-1).
set delayed_clock clk_cfg
set reference_clock clk_core
set clock_delay_cell BUFx4_ASAP7_75t_L
set clock_delay_stage 18
set clock_trim_cell BUFx2_ASAP7_75t_L

# A trim cell's expected delay in the chain at SS, in ps. A trim cell goes in only while more than
# half of it is missing.
set clock_trim_stage 12

# The chain's cells lose more of their delay from SS to FF than the trees, whose long wires do not
# scale, so clk_cfg aimed at clk_core's mean at SS came 10 ps early at FF on the builder's estimate
# and 20 ps early once routed. It is aimed 4 ps late at SS, which splits the difference.
set clock_delay_offset 4

# Timing repair after the tree, in ps
set setup_margin 10
set hold_margin 10

# Repair on routed wires: first on the router's own extraction, then on OpenROAD's with the kit's
# rules, which gives sign-off's parasitics. The first reads paths launched in a slice up to 24 ps
# better than sign-off (record "Top timing, flow against sign-off"), so it only brings the layout
# near, and the second holds the margin that sign-off is aimed at (record "Flow timing on
# sign-off's parasitics").
set routed_setup_margin 10
set routed_repair_rounds 6
set extracted_setup_margin 30
set extracted_repair_rounds 3

# The top's side of a path through a slice's pins is planned at 600 ps of the cycle, the slice's
# at 400 ps; the final report lists each path by its top side against this budget. The ready
# outputs, which the specification excuses from it, are held to release 1.2's worst figure
# (631.1 ps) in the stages' repair, rounded down.
set block_path_budget 600
set block_ready_pattern {*_ready}
set block_ready_budget 630

# Routing: capacity kept back on every signal layer for the detailed router
set routing_adjustment 0.25
set route_iterations 64

# Fill: each threshold flavour needs fillers of its own implant
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
