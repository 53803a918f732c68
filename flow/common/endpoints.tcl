# Every endpoint's worst slack of one check at one corner, in ps, as sign-off reads it, to
# compare the flow's timing with sign-off's endpoint by endpoint (make timing-correlation)

# Sign-off times one corner a session, and the port budgets' reference register is the one
# nearest the mean clock arrival of the corners loaded, so this session loads one corner too
set timing_corners [list $env(ENDPOINT_CORNER)]
source $env(LEVEL_SETTINGS)
source flow/common/setup.tcl
source flow/common/checks.tcl

# Keep each output delay that counts from a reference register, to time it as sign-off does
set ::reference_delays {}
set origin [namespace origin set_output_delay]
if {$origin ne "::set_output_delay"} {
  rename ::set_output_delay {}
}
rename $origin ::flow_set_output_delay
proc $origin {args} {
  if {[lsearch -exact $args -reference_pin] >= 0} {
    lappend ::reference_delays $args
  }
  uplevel 1 [list ::flow_set_output_delay {*}$args]
}
if {$origin ne "::set_output_delay"} {
  interp alias {} ::set_output_delay {} $origin
}

read_db $env(BLOCK_BUILD)/8_final.odb
set ::clock_tree_built 1
read_checked_constraints $env(SDC_FILES)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $env(BLOCK_BUILD)/8_final.spef
set ::reference_delays {}
read_checked_constraints $env(SDC_FILES)
set_propagated_clock [all_clocks]

# Sign-off's timer counts an output delay from the reference register's clock arrival of the
# check's own side, late for setup and early for hold, with no reconvergence credit. The
# router's timer takes the other side, which read the top's output ports 27 to 71 ps
# pessimistic (record "Timing correlation: inputs that switch together"). Each such delay is set
# again against the ideal clock edge, less that arrival.
proc reference_arrival {pin side} {
  set arrival [get_property $pin arrival_${side}_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    error "endpoints: no clock arrival at the reference pin [get_full_name $pin]"
  }
  return $arrival
}
set aligned 0
foreach call $::reference_delays {
  set options {}
  set sides {max min}
  set reference ""
  set clock ""
  set rest {}
  for {set index 0} {$index < [llength $call]} {incr index} {
    set word [lindex $call $index]
    switch -- $word {
      -reference_pin { set reference [lindex $call [incr index]] }
      -clock { set clock [lindex $call [incr index]] }
      -max { set sides {max} }
      -min { set sides {min} }
      default { lappend rest $word }
    }
  }
  if {[llength $rest] != 2 || $clock eq "" || $reference eq ""} {
    error "endpoints: cannot read set_output_delay $call"
  }
  lassign $rest value ports
  foreach side $sides {
    set arrival [reference_arrival $reference $side]
    ::flow_set_output_delay -clock $clock -$side [expr {$value - $arrival}] $ports
  }
  incr aligned
}
puts "endpoints: $aligned output delays counted from their reference register's arrival of the check's side"

set delay [dict get {setup max hold min} $env(ENDPOINT_CHECK)]
set channel [open $env(ENDPOINT_OUT).part w]
foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
  puts $channel [format "%s\t%s\t%s\t%.3f" $env(ENDPOINT_CHECK) [get_full_name [$path_end endpoint]] \
    [get_full_name [$path_end startpoint]] [expr {[$path_end slack] * 1e12}]]
}
close $channel
file rename -force $env(ENDPOINT_OUT).part $env(ENDPOINT_OUT)
