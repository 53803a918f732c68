# Timing repair on the routed wires

# Repair setup, hold and limits on extracted wires, reroute what changed, and keep a round only
# where it gains. The route stage sources this with its settings loaded.
set_extraction_rules_file $platform/rcx_patterns.rules
repair_routed_timing \
  -setup_margin $routed_setup_margin \
  -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -droute_end_iter $route_iterations] \
  -rounds $routed_repair_rounds
