# Spare flop on the scan enable

read_db $env(BLOCK_BUILD)/4_place.odb

# Move the first spare flop's scan enable off its tie net onto the scan enable port's net
set block [ord::get_db_block]
set flop [$block findInst spare_g000_flop_0]
if {$flop == "NULL"} {
  error "case: no spare_g000_flop_0"
}
set enable [$flop findITerm SE]
[$enable getNet] setDoNotTouch 0
$enable disconnect
$enable connect [[$block findBTerm scan_en] getNet]
puts "case: spare_g000_flop_0/SE moved to scan_en"
write_db $env(CASE_DB)
