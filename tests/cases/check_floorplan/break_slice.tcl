# Broken slice for the floorplan check

source flow/dir_slice/settings.tcl
source flow/common/setup.tcl
read_db $env(BLOCK_BUILD)/4_place.odb
set block [ord::get_db_block]

# Turn the first macro of bank 0 so its pins face the die edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {bank\D*0\D.*way\D*0\D} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    puts "break: [$inst getName] turned to R0"
    break
  }
}

# Move a request pin to the south edge
set bpin [lindex [[$block findBTerm {req_valid}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set width [$box dx]
set height [$box dy]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x 0 [expr {$x + $width}] $height
puts "break: req_valid moved to the south edge"

# Cut chain 2 after its first flop
set first "NULL"
foreach iterm [[[$block findBTerm {scan_in[2]}] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] == "SI"} {
    set first [$iterm getInst]
  }
}
set next_net [[$first findITerm QN] getNet]
foreach iterm [$next_net getITerms] {
  if {[[$iterm getMTerm] getName] == "SI"} {
    $iterm disconnect
    puts "break: chain 2 cut after [$first getName]"
  }
}

write_db $env(BLOCK_BUILD)/broken.odb
