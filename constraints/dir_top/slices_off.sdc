# dir_top, slices off

# Clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]

# The chip's clock generator divides clk_cfg from clk_core, so its rising edges fall on
# alternate clk_core rising edges. Both clocks are timed together, and every path between
# them gets one clk_core cycle.
create_clock -name clk_cfg -period 2000 -waveform {0 1000} [get_ports clk_cfg]

# Uncertainty and derates
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -setup 60 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -setup 60 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_clock_uncertainty -hold 8 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The head buffer has a typical view only, so its delays get 10% either way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Hold scan off in functional mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# With the slices' rail off, the power controller holds every clamp closed, so no slice output
# reaches the top's logic. The clamps' enable pins stand for the controller's registers.
set_case_analysis 0 [get_pins g_clamp*u_and/B]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# Host heads, on clk_core
set head_inputs [get_ports -filter "direction == input" head*]
set head_outputs [get_ports -filter "direction == output" head*]
set_input_delay {*}$core_outside -max 450 $head_inputs
set_input_delay {*}$core_outside -min 0 $head_inputs
set_output_delay {*}$core_outside -max 450 $head_outputs
set_output_delay {*}$core_outside -min 0 $head_outputs

# Memory channels, on clk_core
set memory_inputs [get_ports -filter "direction == input" mem*]
set memory_outputs [get_ports -filter "direction == output" mem*]
set_input_delay {*}$core_outside -max 400 $memory_inputs
set_input_delay {*}$core_outside -min 0 $memory_inputs
set_output_delay {*}$core_outside -max 400 $memory_outputs
set_output_delay {*}$core_outside -min 0 $memory_outputs

# AXI4-Lite, interrupt and regulator enable, on clk_cfg
set config_inputs [get_ports -filter "direction == input" axi_*]
set config_outputs [concat [get_ports -filter "direction == output" axi_*] [get_ports {irq pwr_dir_en}]]
set_input_delay {*}$cfg_outside -max 1000 $config_inputs
set_input_delay {*}$cfg_outside -min 0 $config_inputs
set_output_delay {*}$cfg_outside -max 1000 $config_outputs
set_output_delay {*}$cfg_outside -min 0 $config_outputs

# Scan ports, on clk_core
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_outside -max 200 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 200 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# Reset and power-good are asynchronous and enter through two-register synchronizers.
# Their delay is bounded to one clk_core cycle, and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n pwr_dir_good}]
set_false_path -hold -from [get_ports {rst_n pwr_dir_good}]
