# Top power grid

source flow/dir_top/settings.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl

read_db $env(BLOCK_BUILD)/2_scan.odb

# Join the slices to VDD_DIR and the top's cells to VDD
add_global_connection -net VDD_DIR -inst_pattern {u_slice.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
check_supplies $supply_nets
foreach net $supply_nets {
  [[ord::get_db_block] findNet $net] setSpecial
}
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_DIR

# Draw the M7 to M9 mesh, whose power straps change net at the slice row
source flow/dir_top/mesh.tcl

# Build the top's rails and M5 and M6 straps, and join them to the mesh
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 2}] -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch -offset [expr {$m6_strap_pitch / 2}] -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Via the mesh layers to each other and to M6; the cut pitches keep the kit's via spacing
define_pdn_grid -existing -name mesh
add_pdn_connect -grid mesh -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid mesh -layers {M7 M8}
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114

# Drop the mesh onto each slice's M6 supply pins
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE -halo 0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Feed each head buffer through wide M5 straps over its centre, VDD with VSS to each side, joined to
# the M4 bars below and the M6 straps above. A grid analysis takes a macro's current where its
# supply bars are nearest its centre, and the buffer's 3 mW reaches the mesh through 0.096 um M4
# bars, so a via must sit there.
define_pdn_grid -name buffers -macro -cells $macro_masters -voltage_domains CORE -halo $buffer_halo
add_pdn_stripe -grid buffers -layer M5 -width $buffer_m5_width -spacing $buffer_m5_spacing \
  -pitch $buffer_m5_pitch -offset [expr {$buffer_m5_offset - $buffer_m5_spacing - $buffer_m5_width}] \
  -number_of_straps 1 -nets {VSS VDD VSS}
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}
pdngen

check_grid $supply_nets
write_db $env(BLOCK_BUILD)/3_pdn.odb
