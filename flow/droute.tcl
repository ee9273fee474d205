# Detailed routing of sdu_chip

set corners {slow fast}
set modes [list func $::env(SDC) shift $::env(SHIFT_SDC) bist $::env(BIST_SDC)]
source [file join [file dirname [info script]] common.tcl]
read_db $build/groute.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_mode_constraints
source $kit/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_IOPad*}

# Routing, with antenna repair at its end
detailed_route -output_drc $build/droute_drc.rpt -verbose 1
write_db $build/droute.odb

# Timing on extracted wires
# The router's own step repairs setup and hold on extracted wires and routes again; the
# hook names it. It works on functional, BIST and scan shift timing together, since the earlier
# steps hold scan_en and test_mode at 0 and leave shift paths, scan ports and the reset
# bypass of test mode alone. In shift the clock reaches the registers about 5.8 ns after
# the pad at the slow corner, while the tester may change scan_en and scan_in at the edge,
# so hold into each chain's first flop and every scan enable pin needs that much delay.
# Repaired in shift alone, that delay broke the functional budgets of the same paths.
# Sign-off reads the capacitance 12% over nominal at the slow corner and 12% under at the
# fast one. The repair extracts once for both corners, so it takes the slow corner's rules:
# over sign-off's worst 100 endpoints of each mode its setup at the slow corner then read
# 0.01 ns worse to 0.14 ns better than sign-off's, and its hold at the fast corner up to
# 0.13 ns better, which the margins cover (runs/correlation.rst).
set extraction_rules [corner_rules 1.12 slow]
set setup_margin 0.1
set hold_margin 0.15
if {[info exists ::env(ROUTED_REPAIR_TCL)]} {
  source $::env(ROUTED_REPAIR_TCL)
}

write_db $build/routed.odb

# Reports on extracted wires, both corners at the slow corner's capacitance, as the repair saw them
extract_for_reports
report_utilization
report_design_area
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
