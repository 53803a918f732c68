# Synthesis of one level

# Take the level, libraries and sources from tools/synth.mk
set top $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT)
file mkdir $out_dir
set_thread_count $env(SYNTH_THREADS)

# Read the slow corner in every flavour, then the macros, whose units differ
foreach library $env(SYNTH_LIBS) {
  read_liberty $library
}

# Bar cells that the layout cannot take
# DFFHQx4 has no scan twin, so flops map to DFFHQN, which the layout swaps for SDFH.
# The kit's weakest sizes are barred as in its own flow, and only ICGx1 (RVT) gates clocks.
set_dont_use [list \
  DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* \
  *x1p*_ASAP7* *xp*_ASAP7* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL]

# Read the RTL; a hardened block stays a box
set boxes {}
foreach box $env(SYNTH_BOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes $env(SYNTH_RTL)

# The slice's rst_n is a synchronous reset. At the top it only enters a synchronizer, whose
# output resets the registers, so synthesis finds those resets by what they do.
if {$top eq "dir_slice"} {
  set_reset_inputs rst_n
}

# Keep registers by name and value, for the sign-off proofs against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate clocks by the registers' enables
set_clock_gating -cells ICGx1_ASAP7_75t_R

# Give the synchronous resets a gate where a four-state simulation needs one
set_reset_gates -where_needed

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Sign-off counts port budgets from the registers' mean clock arrival, so the clock tree must
# not lend its depth to input paths or take it from output paths. A latency of 0 does that and
# still times the registers behind clock gates later than the gates.
set_clock_latency 0 [all_clocks]

# Keep every clamp AND2 as the RTL places it
set clamp_cells [get_cells -quiet -hierarchical *g_bit*.u_and]
if {[llength $clamp_cells]} {
  set_dont_touch $clamp_cells
} elseif {$top eq "dir_top"} {
  error "synth: the top has no clamp cells"
}

synthesize -stages $out_dir/hints
write_hints $out_dir/hints

# Write the netlist and reports
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt

# Check that the clamps survived
set kept 0
foreach cell [get_cells -quiet -hierarchical *g_bit*.u_and] {
  if {[get_property $cell ref_name] eq "AND2x2_ASAP7_75t_R"} {
    incr kept
  }
}
puts "synth: $kept of [llength $clamp_cells] clamp cells kept"
if {$kept != [llength $clamp_cells]} {
  error "synth: clamp cells were lost"
}
