# Slice constraints that leave the memory channel untimed

source constraints/dir_slice/slices_on.sdc
unset_output_delay -clock clk_core [get_ports {mem_req_valid mem_req_data*}]
