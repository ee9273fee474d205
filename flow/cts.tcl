# Clock tree synthesis of sdu_chip

source [file join [file dirname [info script]] common.tcl]
read_db $build/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_sdc $::env(SDC)
source $kit/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_IOPad*}

# Sort output branch
# The sort pulses are timed from the core clock's edge at its pad, so their registers get a buffer of
# their own, which is joined to the root of the tree once it is built.
set sort_clock_pins [get_pins -of_objects [get_cells u_core.u_scheduler.sort_out*] -filter "name == CLK"]
if {[llength $sort_clock_pins] != 4} {
  error "expected four sort output registers, found [llength $sort_clock_pins]"
}
set sort_x 0
set sort_y 0
foreach pin $sort_clock_pins {
  lassign [location [$block findInst [get_full_name [get_cells -of_objects $pin]]]] x y
  incr sort_x $x
  incr sort_y $y
}
set sort_location [list [expr {$sort_x / 4.0 / $dbu}] [expr {$sort_y / 4.0 / $dbu}]]
set sort_buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $sort_clock_pins \
  -location $sort_location -buffer_name sort_clock_buffer -net_name sort_clock]
set sort_buffer_inst [$block findInst [get_full_name $sort_buffer]]
set sort_clock_net [[$sort_buffer_inst findITerm X] getNet]
set_cts_config -skip_nets [list [$sort_clock_net getName]]

# Tree
# The kit's cells are characterized up to a fanout of eight, which binds the leaf clusters too. The
# skew bound keeps the tree from spending skew on data paths, since port budgets follow the tree.
clock_tree_synthesis -sink_clustering_size 8 -distance_between_buffers 200 -max_skew 0.15

# Sort branch to the root
# The root net is the one that the core clock's pad drives.
set clock_pad [$block findInst [port_pad clk]]
set root_net [[$clock_pad findITerm p2c] getNet]
set sort_input [$sort_buffer_inst findITerm A]
$sort_input disconnect
$sort_input connect $root_net
puts "sort clock branch: [$sort_buffer_inst getName] on [$root_net getName]"

# Every clock net within the fanout limit
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads > 8} {
    puts "clock net [$net getName] drives $loads pins"
  }
}

# Propagated clocks
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# Repair
# Hold into the SRAMs needs a margin, since the placement estimate underrates their input wires.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_connect

write_db $build/cts.odb
write_def $build/cts.def

# Reports at the slow corner
estimate_parasitics -placement
report_design_area
report_utilization
report_clock_latency
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}
report_checks -path_delay max -to [get_ports sort_out*] -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
