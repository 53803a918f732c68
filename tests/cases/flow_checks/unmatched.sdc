# Slice constraints with a name that matches nothing

source constraints/dir_slice/slices_on.sdc
set_false_path -from [get_ports no_such_port]
