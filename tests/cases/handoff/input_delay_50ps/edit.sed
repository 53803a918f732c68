s/^set_input_delay 600\.000000 \(-clock .* -max .*\[get_ports {rwd_valid}\]\)$/set_input_delay 650.000000 \1/
