# Timing ECO on the finished layout of sdu_chip
# Each edit swaps one cell for another of the same function, or puts a buffer after a net's
# driver, named from the paths of a sign-off run on this same database. Each product has its
# own list (ECO_EDITS). The step fails if a cell or net is missing or is no longer what the
# edit expects, since the database then differs from the one that was judged.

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

source $::env(ECO_EDITS)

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
set touched_nets {}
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
  # Wires of the cell's nets are rebuilt, since its pins move with the new master
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched_nets $net
    }
  }
  $inst swapMaster $new_master
  puts "ECO: $name $expected -> $replacement ($reason)"
}

# Buffers taken out of a clock branch: their loads join the buffer's input net
foreach {name expected reason} $eco_bypasses {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  set master [[$inst getMaster] getName]
  if {$master ne $expected} {
    error "ECO: $name is $master, expected $expected"
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  if {$input_net eq "NULL" || $output_net eq "NULL"} {
    error "ECO: $name has an open input or output"
  }
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  if {[llength [$output_net getBTerms]] > 0} {
    error "ECO: $name drives a port"
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
  lappend touched_nets $input_net
  puts "ECO: $name ($expected) taken out, [llength $loads] pins moved to [$input_net getName] ($reason)"
}

# Buffers after a driver
foreach {net_name driver cell location reason} $eco_buffers {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "ECO: no net $net_name"
  }
  set drivers [lmap iterm [$net getITerms] {
    expr {[$iterm isOutputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
  }]
  if {$drivers ne [list $driver]} {
    error "ECO: net $net_name is driven by $drivers, expected $driver"
  }
  set buffer [insert_buffer -net $net_name -buffer_cell $cell -location $location \
    -buffer_name eco_buffer -net_name eco_net]
  if {[catch {$buffer getName}]} {
    set buffer [$block findInst [get_full_name $buffer]]
  }
  foreach iterm [$buffer getITerms] {
    set buffer_net [$iterm getNet]
    if {$buffer_net ne "NULL" && ![$buffer_net isSpecial]} {
      lappend touched_nets $buffer_net
    }
  }
  puts "ECO: [$buffer getName] $cell after $driver at $location ($reason)"
}
# Cells that legalization moves have their nets' wires rebuilt too
set places {}
foreach inst [$block getInsts] {
  dict set places $inst [$inst getLocation]
}
detailed_placement
set moved 0
foreach inst [$block getInsts] {
  if {[dict exists $places $inst] && [dict get $places $inst] eq [$inst getLocation]} {
    continue
  }
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched_nets $net
    }
  }
}
puts "cells moved or added: $moved"
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets to route again: [llength $touched_nets]"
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
