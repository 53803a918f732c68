# Slice layout settings

# Setup
set design dir_slice
set macro_masters {fakeram7_128x64}
set supply_nets {VDD VSS}

# Floorplan
# Cells and macros of the synthesized netlist over the core, before scan, taps and repair
set core_utilization 0.56
set core_margin 1.08

# Outline frozen with the RTL, so that no later synthesis moves it: the width that 56% gave for
# the frozen netlist in the fourth make signoff, a die of 155.088 x 122.040 um
set frozen_core_width 152.928

# Macros
# Banks are columns, ways are rows; the names come from the RTL's bank and way generate loops
set macro_name_pattern {bank\D*(\d+).*way\D*(\d+)}
set bank_columns 4
set way_rows 4

# Columns 0 and 1 face each other across channel A, 2 and 3 across channel B.
# The kit's view has its pins on the west edge, so the columns with pins facing east are mirrored.
set column_orientations {MY R0 MY R0}

# One multiple of 2.16 um puts a macro on both the row grid and the M4 track grid of its pins
set macro_grid 2.16
set column_gap 2.16
set north_band 12.96

# Every read and write bit between the channels and the centre crosses a macro column through the
# bands or the gaps, since the macros block M1 to M4. At 8.64 um the south band overflowed at the
# columns' feet and detailed routing did not close; at 12.96 it routes.
set south_band 12.96

# Channels each take this share of the width left beside the macros, the centre the rest.
# Rows shorter than the minimum beside a macro get no taps.
set channel_share 0.2
set minimum_row 14.0

# Keep-out around each macro; equal to half the column gap, so no row survives between two macros
set macro_halo 1.08

# Pins
set north_pins {req_* rwd_* rsp_* bisnp_* birsp_* clk_core rst_n slice_id* scan_* clear_done idle ecc_*}
set south_pins {mem_req_*}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Taps
# Twice this distance between taps of a row; the neighbouring rows are offset by it
set tap_distance 24
set tap_master TAPCELL_ASAP7_75t_R

# Routing layers
set signal_layers {M2 M5}
set clock_layers {M4 M5}
set grid_pin_layer M6

# Power grid
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
# The M6 straps are the slice's supply pins. They are the widest that M6 allows and close, because
# the top's grid analysis takes the slice's current where each pin is nearest the slice's centre.
set m6_strap_width 0.544
set m6_strap_spacing 0.536
set m6_strap_pitch 2.16

# Scan: four chains on the one clock
set chains_by_clock {clk_core 4}
set scan_never_last {}
set scan_enable_port scan_en

# Ports that the functional constraints hold by case analysis; repairs lift it to buffer their trees
set test_ports {scan_en}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_flop_swap {DFFHQN SDFH}
set clock_gate_pattern ICGx*
set clock_gate_test_pin SE

# Placement
set placement_density 0.66

# Highest cell density, in percent, in the bands above and below the macro columns
set band_density 30

# Clock tree
set macro_clock_pins {clk}
set clock_rc_layer M5
set clock_max_skew 30

# Leaf clusters at most this wide, in um. Wider ones straddled macro columns, whose M4 blockage
# sent leaf wires round the columns and clocked some registers 100 ps late.
set clock_cluster_diameter 10
# LVT clock cells: RVT ones took 60 to 85 ps a stage at SS, and leak little at this count
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set macro_clock_buffer BUFx8_ASAP7_75t_L
# Each SRAM's clock buffer is fed three levels above its nearest register leaf, which clocks the SRAM
# about 40 to 60 ps before its registers: the read path into the decoders, the slice's longest,
# gains that much, and hold into the SRAM pins is repaired.
set macro_clock_levels 3

# Timing repair after the tree, in ps
set setup_margin 10
set hold_margin 10

# Repair on routed wires: first on the router's own extraction, then on OpenROAD's with the kit's
# rules, which gives sign-off's parasitics and holds the margin that sign-off is aimed at (record
# "Flow timing on sign-off's parasitics")
set routed_setup_margin 10
set routed_repair_rounds 6
set extracted_setup_margin 30
set extracted_repair_rounds 3

# Routing: capacity kept back on every signal layer for the detailed router
set routing_adjustment 0.25
set route_iterations 64

# Fill: each threshold flavour needs fillers of its own implant
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
