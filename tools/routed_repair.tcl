# Repair on extracted wires for flow/droute.tcl and flow/finish.tcl, with the router's own command
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $extraction_rules]
