# Global routing of sdu_chip

source [file join [file dirname [info script]] common.tcl]
read_db $build/cts.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $kit/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Tracks of the floorplan on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$grid eq "NULL"} {
    error "no tracks on $layer"
  }
}

# Layer capacity
# Crowded Metal2 slows detailed routing most, so global routing leaves it the most room.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Overflow is reported rather than refused, so that the congestion can be judged.
global_route -congestion_report_file $build/groute_congestion.rpt -allow_congestion -verbose

write_db $build/groute.odb
write_def $build/groute.def

# Reports at the slow corner, on wires estimated from the global routes
estimate_parasitics -global_routing
report_design_area
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
