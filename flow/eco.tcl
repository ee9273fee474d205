# Timing ECO on the finished layout of sdu_chip
# Each edit swaps one cell for another of the same function, named from the paths of a
# sign-off run on this same database. The step fails if a cell is missing or is no longer
# the cell the edit expects, since the database then differs from the one that was judged.

set corners {slow fast}
set modes [list func $::env(SDC) shift $::env(SHIFT_SDC) bist $::env(BIST_SDC)]
source [file join [file dirname [info script]] common.tcl]
read_db $build/finished.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_mode_constraints
source $kit/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

source [file join [file dirname [info script]] eco_edits.tcl]

# Fill cells make way, decap stays
set fillers 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "fill cells taken out: $fillers"

# Swaps
global_route -start_incremental
set db [ord::get_db]
foreach {name expected replacement reason} $eco_swaps {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  set master [[$inst getMaster] getName]
  if {$master ne $expected} {
    error "ECO: $name is $master, expected $expected"
  }
  set new_master [$db findMaster $replacement]
  if {$new_master eq "NULL"} {
    error "ECO: no cell $replacement"
  }
  $inst swapMaster $new_master
  puts "ECO: $name $expected -> $replacement ($reason)"
}
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $build/eco_drc.rpt -verbose 1

# Fillers and the last checks
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
if {[info exists ::env(ROUTE_CHECK_TCL)]} {
  source $::env(ROUTE_CHECK_TCL)
}
check_antennas

write_db $build/final.odb
write_def $build/final.def
