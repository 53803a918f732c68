# Written for the hand-off reference step's test: the hand-off session picked another register
current_design case
create_clock -name clk_core -period 1000.000000 [get_ports {clk_core}]
set_input_delay 0.000000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_a.q_reg[3]/CLK}] [get_ports {a}]
set_input_delay 600.000000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_a.q_reg[3]/CLK}] [get_ports {a}]
set_output_delay 0.000000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_a.q_reg[3]/CLK}] [get_ports {y}]
