# Placement of sdu_chip

source [file join [file dirname [info script]] common.tcl]
read_db $build/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_sdc $::env(SDC)
source $kit/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Clock gates and pads come only from the netlist
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_IOPad*}

source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spares.tcl]

# Keep-outs beside the SRAM column
# Cells east of the column reach the logic only through the channels between SRAMs, so
# every net of theirs crosses both mouths of a channel. The strip between the column and
# the core's east edge is therefore kept free of cells along the column's height, and
# serves the east pads' wires alone.
set core_box [$block getCoreArea]
set column_x0 {}
set column_x1 {}
set column_y0 {}
set column_y1 {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set column_x0 [expr {$column_x0 eq "" ? [$box xMin] : min($column_x0, [$box xMin])}]
    set column_x1 [expr {$column_x1 eq "" ? [$box xMax] : max($column_x1, [$box xMax])}]
    set column_y0 [expr {$column_y0 eq "" ? [$box yMin] : min($column_y0, [$box yMin])}]
    set column_y1 [expr {$column_y1 eq "" ? [$box yMax] : max($column_y1, [$box yMax])}]
  }
}
odb::dbBlockage_create $block $column_x1 $column_y0 [$core_box xMax] $column_y1

# Constants of the netlist
insert_tiecells sg13g2_tielo/L_LO
insert_tiecells sg13g2_tiehi/L_HI

# A first placement gives the flops the places that order the chains. It is timing-driven
# too, which over three seeds left a third of the negative slack of a plain first pass.
set placement_density 0.62
global_placement -timing_driven -density $placement_density
stitch_scan_chains

global_placement -timing_driven -skip_initial_place -density $placement_density

place_spare_groups
place_waste_spare_group

# Repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Supply pins of the cells added here
global_connect

write_db $build/place.odb
write_def $build/place.def

# Reports at the slow corner, with the derates and uncertainties of the SDC
report_design_area
report_utilization
report_spare_area
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
