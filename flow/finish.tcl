# Decap, fillers and the last checks of sdu_chip

set corners {slow fast}
set modes [list func $::env(SDC) shift $::env(SHIFT_SDC) bist $::env(BIST_SDC)]
source [file join [file dirname [info script]] common.tcl]
read_db $build/routed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_mode_constraints
source $kit/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_IOPad*}

# Last repair
# A second round on extracted wires, with the slow corner's rules and margins as in the first
# (flow/droute.tcl). It runs ahead of decap, since with decap in place the repair's
# legalization found gaps that no filler fits.
set extraction_rules [corner_rules 1.12 slow]
set setup_margin 0.12
set hold_margin 0.15
if {[info exists ::env(ROUTED_REPAIR_TCL)]} {
  source $::env(ROUTED_REPAIR_TCL)
}

# Standard-cell area, without fill and decap
proc cell_area {pattern} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [string match $pattern [$master getName]]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {$area / $::dbu / $::dbu}]
}
proc logic_area {} {
  return [expr {[cell_area *] - [cell_area sg13g2_decap_*] - [cell_area sg13g2_fill_*]}]
}

# Decap
# The target is a share of the cell area, so each decap cell is given its area in place of
# a capacitance, and the drop map only decides where the cells go. Decap goes in after the
# timing repair on extracted wires, since with it in place the repair's legalization found
# gaps that no filler fits, and the router then clears whatever its first metal meets.
set decap_share 0.11
analyze_power_grid -net VDD
insert_decap -target_cap [expr {$decap_share * [logic_area]}] \
  -cells {sg13g2_decap_8 12.7008 sg13g2_decap_4 6.3504}
global_connect
puts [format "decap: %.0f um2, %.1f%% of %.0f um2 of logic cells" [cell_area sg13g2_decap_*] \
  [expr {100 * [cell_area sg13g2_decap_*] / [logic_area]}] [logic_area]]

detailed_route -output_drc $build/finish_drc.rpt -verbose 1

# Fillers, then the last checks of the wiring
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
if {[info exists ::env(ROUTE_CHECK_TCL)]} {
  source $::env(ROUTE_CHECK_TCL)
}
check_antennas

write_db $build/finished.odb
write_def $build/finished.def

# Reports on extracted wires, every mode and corner at the slow corner's capacitance, as the repair saw them
extract_for_reports
report_utilization
report_design_area
puts [format "decap: %.1f%% of logic cell area" [expr {100 * [cell_area sg13g2_decap_*] / [logic_area]}]]
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
