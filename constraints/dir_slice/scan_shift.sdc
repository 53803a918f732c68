# dir_slice, scan shift

# Clock
# The tester shifts at 100 MHz
create_clock -name clk_core -period 10000 [get_ports clk_core]

# Uncertainty and derates
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The directory SRAM has a typical view only, so its delays get 10% either way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Hold the shift
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# The top's side of each boundary takes 60% of the cycle, as in the functional modes

# Request, RwD and BIRsp links in, their ready out
set link_inputs [get_ports {req_valid req_data* rwd_valid rwd_data* birsp_valid birsp_data*}]
set link_outputs [get_ports {req_ready rwd_ready birsp_ready}]
set_input_delay {*}$outside -max 6000 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 6000 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Response and BISnp links out, their ready in
set response_outputs [get_ports {rsp_valid rsp_data* bisnp_valid bisnp_data*}]
set response_inputs [get_ports {rsp_ready bisnp_ready}]
set_output_delay {*}$outside -max 6000 $response_outputs
set_output_delay {*}$outside -min 0 $response_outputs
set_input_delay {*}$outside -max 6000 $response_inputs
set_input_delay {*}$outside -min 0 $response_inputs

# Memory channel
set_output_delay {*}$outside -max 6000 [get_ports {mem_req_valid mem_req_data*}]
set_output_delay {*}$outside -min 0 [get_ports {mem_req_valid mem_req_data*}]
set_input_delay {*}$outside -max 6000 [get_ports mem_req_ready]
set_input_delay {*}$outside -min 0 [get_ports mem_req_ready]

# Status to the top's registers
set status_outputs [get_ports {clear_done idle ecc_corrected ecc_uncorrected ecc_location*}]
set_output_delay {*}$outside -max 6000 $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# Reset from the top's power controller, and the tied slice number
set control_inputs [get_ports {rst_n slice_id*}]
set_input_delay {*}$outside -max 6000 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# Scan
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 6000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 6000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
