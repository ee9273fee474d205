# Global routing of sdu_chip

set corners {slow fast}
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
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Metal3 outside the SRAM channels
# The channels between SRAMs can be left only along them, on Metal3 and Metal5, and each
# mouth of a bank channel carried 270 to 390 routes. So the channels and 60 um beyond their
# ends keep Metal3 at 0.15, and elsewhere a further cut brings it back to the 0.5 that
# keeps detailed routing quick.
set mouth_length 60.0
set metal3_cut [expr {1.0 - (1.0 - 0.5) / (1.0 - 0.15)}]
set core_box [$block getCoreArea]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_y0 [expr {[$core_box yMin] / double($dbu)}]
set core_x1 [expr {[$core_box xMax] / double($dbu)}]
set core_y1 [expr {[$core_box yMax] / double($dbu)}]
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_boxes [$inst getBBox]
  }
}
set sram_boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $sram_boxes]
set column_x0 [expr {[tcl::mathfunc::min {*}[lmap box $sram_boxes {$box xMin}]] / double($dbu) - $mouth_length}]
set column_x1 [expr {[tcl::mathfunc::max {*}[lmap box $sram_boxes {$box xMax}]] / double($dbu) + $mouth_length}]
set open_y $core_y0
set metal3_regions {}
puts [format "Metal3 at 0.15 from x %.1f to %.1f in the channels" $column_x0 $column_x1]
foreach lower [lrange $sram_boxes 0 end-1] upper [lrange $sram_boxes 1 end] {
  set channel_y0 [expr {[$lower yMax] / double($dbu)}]
  set channel_y1 [expr {[$upper yMin] / double($dbu)}]
  if {$channel_y1 - $channel_y0 > 30.0} {
    lappend metal3_regions [list $column_x0 $open_y $column_x1 $channel_y0]
    set open_y $channel_y1
  }
}
lappend metal3_regions [list $column_x0 $open_y $column_x1 $core_y1]
lappend metal3_regions [list $core_x0 $core_y0 $column_x0 $core_y1]
if {$column_x1 < $core_x1} {
  lappend metal3_regions [list $column_x1 $core_y0 $core_x1 $core_y1]
}
foreach region $metal3_regions {
  set_global_routing_region_adjustment $region -layer Metal3 -adjustment $metal3_cut
}

# Overflow is reported rather than refused, so that the congestion can be judged.
global_route -congestion_report_file $build/groute_congestion.rpt -allow_congestion -verbose

# Hold on the global routes
# The placement estimate underrates the wires into the SRAMs, so hold is repaired again on
# the routes' parasitics with the margin of the tree step. The design is then routed again
# in full, since in a trial an incremental route left hold 0.8 ns below the repaired value.
estimate_parasitics -global_routing
puts "hold before repair on the global routes"
report_worst_slack -min
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_connect
global_route -congestion_report_file $build/groute_congestion.rpt -allow_congestion -verbose

write_db $build/groute.odb
write_def $build/groute.def

# Reports at the slow corner, on wires estimated from the global routes
estimate_parasitics -global_routing
report_utilization
report_design_area
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
