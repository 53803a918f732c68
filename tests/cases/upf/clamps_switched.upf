# dir_top power intent with the clamps on the switched rail

upf_version 2.1

# Supply ports and nets
create_supply_port VDD
create_supply_port VDD_DIR
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_DIR
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_DIR -ports VDD_DIR
connect_supply_net VSS -ports VSS

# Supply sets
create_supply_set top_supply -function {power VDD} -function {ground VSS}
create_supply_set slice_supply -function {power VDD_DIR} -function {ground VSS}

# Power domains. Nothing is retained, since every power-up resets the slices and clears their
# directories.
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

create_power_domain PD_TOP -include_scope -supply {primary top_supply}
create_power_domain PD_SLICE -elements $slices -supply {primary slice_supply}

# Slice supply pins
connect_supply_net VDD_DIR -ports {u_slice0/VDD u_slice1/VDD u_slice2/VDD u_slice3/VDD}
connect_supply_net VSS -ports {u_slice0/VSS u_slice1/VSS u_slice2/VSS u_slice3/VSS}

# Port states at the SS, TT and FF voltages. The board regulator switches VDD_DIR, so the block
# has no power switch, and VDD_DIR is a port with an off state.
add_port_state VDD -state {on 0.63 0.7 0.77}
add_port_state VDD_DIR -state {on 0.63 0.7 0.77} -state {off off}
add_port_state VSS -state {ground 0}

# Power state table. Scan shift forces pwr_dir_en high, so the slices stay on.
create_pst dir_top_states -supplies {VDD VDD_DIR VSS}
add_pst_state slices_on -pst dir_top_states -state {on on ground}
add_pst_state slices_off -pst dir_top_states -state {on off ground}
add_pst_state scan_shift -pst dir_top_states -state {on on ground}

# Slice outputs of each clamp group, in the order of the clamp's input bus from bit 0, with widths.
# Keep them in step with the clamps' port lists in dir_top.sv.
set status_outputs {clear_done 1 idle 1 ecc_corrected 1 ecc_uncorrected 1 ecc_location 11}
set traffic_outputs {req_ready 1 rwd_ready 1 rsp_valid 1 rsp_data 20 bisnp_valid 1 bisnp_data 54
  birsp_ready 1 mem_req_valid 1 mem_req_data 64 scan_out 4}

# Isolation in the parent, by the clamps that the RTL instantiates: one kit AND2 a bit, closed
# (driving 0) while its group's open signal is low, so no cell is inserted. Each pair of -instance
# names a clamp cell and the slice output bit that it isolates.
foreach group {status traffic} {
  set elements {}
  set clamps {}
  foreach slice {0 1 2 3} {
    set bit 0
    foreach {port width} [set ${group}_outputs] {
      lappend elements u_slice$slice/$port
      for {set index 0} {$index < $width} {incr index} {
        set pin u_slice$slice/$port
        if {$width > 1} {
          append pin "\[$index\]"
        }
        lappend clamps [list "g_clamp\[$slice\]/u_${group}_clamp/g_bit\[$bit\]/u_and" $pin]
        incr bit
      }
    }
  }

  set_isolation ${group}_clamps -domain PD_SLICE \
    -elements $elements \
    -applies_to outputs \
    -isolation_supply_set slice_supply \
    -isolation_signal ${group}_clamp_open \
    -isolation_sense low \
    -clamp_value 0 \
    -location parent \
    -instance $clamps
}
