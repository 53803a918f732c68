# Slice power grid

source flow/dir_slice/settings.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl

read_db $env(BLOCK_BUILD)/2_scan.odb

# Join every supply pin to the slice's two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
check_supplies $supply_nets
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2, M5 straps, and M6 straps that are the slice's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch -offset [expr {$m6_strap_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Drop the M5 straps onto the macros' M4 supply bars
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

check_grid $supply_nets
write_db $env(BLOCK_BUILD)/3_pdn.odb
