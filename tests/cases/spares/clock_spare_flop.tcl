# Spare flop on a floating clock

source flow/dir_slice/settings.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl

read_db $env(BLOCK_BUILD)/4_place.odb
source $platform/setRC.tcl

# Move the first spare flop's clock pin off its tie net onto a net of its own
set block [ord::get_db_block]
set flop [$block findInst spare_g000_flop_0]
if {$flop == "NULL"} {
  error "case: no spare_g000_flop_0"
}
set clock [$flop findITerm CLK]
[$clock getNet] setDoNotTouch 0
$clock disconnect
$clock connect [odb::dbNet_create $block spare_case_clock]
puts "case: spare_g000_flop_0/CLK moved to spare_case_clock"

# The constraint check must refuse it
read_checked_constraints $env(SDC_FILES)
