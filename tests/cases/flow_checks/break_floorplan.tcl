# Floorplan with an illegal macro or an unconnected supply

source flow/dir_slice/settings.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl
read_db $env(BLOCK_BUILD)/1_floorplan.odb
set block [ord::get_db_block]

# Take the first macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}

# Move one macro onto its neighbour
if {$env(BREAK) == "macro"} {
  lassign [$macro getLocation] x y
  $macro setPlacementStatus PLACED
  $macro setLocation $x [expr {$y + [ord::microns_to_dbu 10.0]}]
  $macro setPlacementStatus FIRM
  check_macros $column_orientations
}

# Leave one macro's ground unconnected
if {$env(BREAK) == "supply"} {
  clear_global_connect
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  [$macro findITerm VSS] disconnect
  check_supplies $supply_nets
}
