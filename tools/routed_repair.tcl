# Repair on extracted wires for flow/droute.tcl, with the router's own command
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $kit/rcx_patterns.rules]
