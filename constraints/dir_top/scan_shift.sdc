# dir_top, scan shift

# Clocks
# The tester drives both clocks at 100 MHz and in phase
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]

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

# Hold the shift
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# The tester's budget is 2,000 ps outside at every port

# Host heads, memory channels and scan, on clk_core
set core_inputs [get_ports -filter "direction == input" {head* mem* scan_*}]
set core_outputs [get_ports -filter "direction == output" {head* mem* scan_*}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# AXI4-Lite, interrupt and regulator enable, on clk_cfg
set config_inputs [get_ports -filter "direction == input" axi_*]
set config_outputs [concat [get_ports -filter "direction == output" axi_*] [get_ports {irq pwr_dir_en}]]
set_input_delay {*}$cfg_outside -max 2000 $config_inputs
set_input_delay {*}$cfg_outside -min 0 $config_inputs
set_output_delay {*}$cfg_outside -max 2000 $config_outputs
set_output_delay {*}$cfg_outside -min 0 $config_outputs

# Reset and power-good are asynchronous and enter through two-register synchronizers.
# Their delay is bounded to one clk_core cycle of the functional modes, and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n pwr_dir_good}]
set_false_path -hold -from [get_ports {rst_n pwr_dir_good}]
