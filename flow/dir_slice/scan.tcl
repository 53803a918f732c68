# Slice scan flop swap

source flow/dir_slice/settings.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl

read_db $env(BLOCK_BUILD)/1_floorplan.odb

# Swap every flop, join the clock gates' test enables, then check that the constraints still find their pins
lassign $scan_flop_swap plain_prefix scan_prefix
swap_scan_flops $plain_prefix $scan_prefix $scan_enable_port
join_clock_gate_test_enables $clock_gate_pattern $clock_gate_test_pin $scan_enable_port
read_checked_constraints $env(SDC_FILES)
check_supplies $supply_nets

write_db $env(BLOCK_BUILD)/2_scan.odb
