# Repair on extracted wires for flow/droute.tcl and flow/finish.tcl, with the router's own command
# Its repair_design pass stops with an internal error on both products since the function repairs, so
# slew and capacitance are left to the placement and tree steps' repairs and to sign-off's check.
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_design \
  -extract_args [list -ext_model_file $extraction_rules]
