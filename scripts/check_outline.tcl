# Outline check

source $env(CHECK_SETTINGS)
read_db $env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

proc result {name ok text} {
  global failures
  if {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Compare the die and the core with the frozen outline of the settings
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

if {![info exists frozen_core_width] || $frozen_core_width == ""} {
  result "frozen width" 0 "the settings give no frozen core width"
} else {
  result "core width" [expr {abs($core_width - $frozen_core_width) < 0.001}] \
    [format "%.3f um, frozen at %.3f um" $core_width $frozen_core_width]
  result "die width" [expr {abs($die_width - $frozen_core_width - 2 * $core_margin) < 0.001}] \
    [format "%.3f um with margins of %.3f um" $die_width $core_margin]
}
if {[info exists frozen_core_height]} {
  result "core height" [expr {abs($core_height - $frozen_core_height) < 0.001}] \
    [format "%.3f um, frozen at %.3f um" $core_height $frozen_core_height]
  result "die height" [expr {abs($die_height - $frozen_core_height - 2 * $core_margin) < 0.001}] \
    [format "%.3f um with margins of %.3f um" $die_height $core_margin]
}

if {$failures > 0} {
  puts "check_outline: $failures checks FAILED"
  exit 1
}
puts "check_outline: all checks passed"
