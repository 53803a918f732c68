# Written for the hand-off reference step's test: constraints as sign-off held them
current_design case
create_clock -name clk_core -period 1.000000 [get_ports {clk_core}]
set_input_delay 0.000000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_b.q_reg/CLK}] [get_ports {a}]
set_input_delay 0.600000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_b.q_reg/CLK}] [get_ports {a}]
set_output_delay 0.000000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_b.q_reg/CLK}] [get_ports {y}]
