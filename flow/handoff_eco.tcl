# Hand-off ECO on the final layout of sdu_chip: the doublet flag also fires the waste output
# The change of eco/doublet_waste_rtl.patch is made in metal alone. The AO21 of one spare group
# forms fire_mask[3] | fire_doublet (A1 = A2 = fire_doublet, B1 = fire_mask[3]) and takes over
# every functional load of fire_mask[3]. No cell is added, removed or moved, so every layer below
# Metal1 stays as it was. The step fails where the database is not the one that it was written for.

set corners {slow fast}
set modes [list func $::env(SDC) shift $::env(SHIFT_SDC) bist $::env(BIST_SDC)]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spares.tcl]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir
read_db $build/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_mode_constraints
source $kit/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

proc eco_error {text} {
  error "handoff ECO: $text"
}

# Registers of the fire stage
# Both are scan flops, and fire_mask[3] also feeds the scan data pin of the next flop in its
# chain. That link stays on the register, so that shifting is unchanged.
set mask_net [$block findNet {u_core.u_scheduler.fire_mask[3]}]
set doublet_net [$block findNet u_core.u_scheduler.fire_doublet]
foreach net [list $mask_net $doublet_net] name {fire_mask[3] fire_doublet} {
  if {$net eq "NULL"} {
    eco_error "no net u_core.u_scheduler.$name"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    eco_error "$name has no driver"
  }
  set register [$driver getInst]
  set master [[$register getMaster] getName]
  if {$master ne "sg13g2_sdfrbpq_1" || [[$driver getMTerm] getName] ne "Q"} {
    eco_error "$name is driven by [$register getName]/[[$driver getMTerm] getName] of $master,\
      expected the Q of an sg13g2_sdfrbpq_1"
  }
}

set scan_links 0
set moved_loads {}
foreach iterm [$mask_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    incr scan_links
    continue
  }
  lappend moved_loads $iterm
}
if {$scan_links != 1 || [llength $moved_loads] == 0} {
  eco_error "fire_mask\[3\] has $scan_links scan links and [llength $moved_loads] other loads,\
    expected one scan link and at least one load"
}
foreach iterm $moved_loads {
  puts "fire_mask\[3\] load: [[$iterm getInst] getName]/[[$iterm getMTerm] getName]\
    ([[[$iterm getInst] getMaster] getName])"
}

# The spare group
# The fire stage stands beside the scheduler's queue, far west of the waste output register and
# on the main clock tree, while sort_out[3] hangs on the short branch from the clock pad. With
# the OR in the group beside the waste output, the path from fire_doublet to sort_out[3] missed
# setup by 1.3 ns at the slow corner on an earlier layout. We take the group whose AO21 lies
# nearest to the farthest of the pins that it joins, of those whose AO21 is still free, and it
# must lie within 250 um of each. On the layout after the function repairs the best group lies
# 207 um from its farthest pin (179 um on release 1.0's), and the ECO path kept 0.89 ns of slack.
set joined_pins [concat [$mask_net getFirstOutput] [$doublet_net getFirstOutput] $moved_loads]
set spare_reach 250.0
set spare_group ""
set spare_distance 0.0
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9a-z]+)_ao21$} [$inst getName] -> group] ||
      [[$inst findITerm X] getNet] ne "NULL"} {
    continue
  }
  lassign [location $inst] x y
  set farthest 0.0
  foreach iterm $joined_pins {
    lassign [location [$iterm getInst]] pin_x pin_y
    set farthest [expr {max($farthest, (abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu))}]
  }
  if {$spare_group eq "" || $farthest < $spare_distance} {
    set spare_group $group
    set spare_distance $farthest
  }
}
if {$spare_group eq ""} {
  eco_error "no spare group in the design"
}
if {$spare_distance > $spare_reach} {
  eco_error [format "the nearest spare group, %s, lies %.0f um from a pin that it joins, more than %.0f um" \
    $spare_group $spare_distance $spare_reach]
}
puts [format "spare group: %s, %.0f um from the farthest pin that it joins" $spare_group $spare_distance]
foreach {cell master pins} $spare_cells {
  set inst [$block findInst ${spare_group}_$cell]
  if {$inst eq "NULL"} {
    eco_error "no spare cell ${spare_group}_$cell"
  }
  if {[[$inst getMaster] getName] ne $master} {
    eco_error "${spare_group}_$cell is [[$inst getMaster] getName], expected $master"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        eco_error "spare ${spare_group}_$cell/$pin drives [$net getName]"
      }
      continue
    }
    if {$net eq "NULL" || ![string match ${spare_group}_low_* [$net getName]]} {
      eco_error "spare input ${spare_group}_$cell/$pin is not tied"
    }
    set tie [$net getFirstOutput]
    if {$tie eq "NULL" || [[[$tie getInst] getMaster] getName] ne "sg13g2_tielo"} {
      eco_error "spare input ${spare_group}_$cell/$pin is not tied low"
    }
  }
}
set or_gate [$block findInst ${spare_group}_ao21]
set or_tie [[$or_gate findITerm A1] getNet]
lassign [location $or_gate] or_x or_y
puts "spare OR: [$or_gate getName] at [format {(%.2f, %.2f)} [expr {$or_x / double($dbu)}] \
  [expr {$or_y / double($dbu)}]]"

# Record of the layout before the change
proc wire_record {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set record {}
  set entries [$wire length]
  for {set i 0} {$i < $entries} {incr i} {
    lappend record [$wire getOpcode $i] [$wire getData $i]
  }
  return $record
}

proc special_record {net} {
  set record {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      lappend record $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  return $record
}

proc layout_record {} {
  set record [dict create]
  foreach inst [$::block getInsts] {
    dict set record inst [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  foreach net [$::block getNets] {
    dict set record net [$net getName] [wire_record $net]
    if {[$net isSpecial]} {
      dict set record special [$net getName] [special_record $net]
    }
  }
  return $record
}

set before [layout_record]

# Change
# The spare AO21 and its tie net are kept from repair. They are freed for the edit and kept
# again after it.
global_route -start_incremental
$or_gate setDoNotTouch 0
$or_tie setDoNotTouch 0
foreach pin {A1 A2 B1} {
  [$or_gate findITerm $pin] disconnect
}
[$or_gate findITerm A1] connect $doublet_net
[$or_gate findITerm A2] connect $doublet_net
[$or_gate findITerm B1] connect $mask_net
set waste_net [odb::dbNet_create $block {u_core.u_scheduler.fire_outputs\[3\]}]
[$or_gate findITerm X] connect $waste_net
foreach iterm $moved_loads {
  $iterm disconnect
  $iterm connect $waste_net
}
$or_gate setDoNotTouch 1
$or_tie setDoNotTouch 1
set changed_nets [list [$mask_net getName] [$doublet_net getName] [$waste_net getName] [$or_tie getName]]

# Routing of the changed nets
# The incremental global route takes the wires off the nets whose pins changed, and the
# detailed route wires them again. The router also moves the wires of other nets to make way,
# whatever their wire type or dont_touch, so every other signal net with wire near the change
# is made special for the route, and the router then takes its wire as fixed.
global_route -end_incremental
set hold_margin [expr {20 * $dbu}]
set window {}
foreach net [list $mask_net $doublet_net $waste_net $or_tie] {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set hold_x0 [expr {[tcl::mathfunc::min {*}[lmap box $window {lindex $box 0}]] - $hold_margin}]
set hold_y0 [expr {[tcl::mathfunc::min {*}[lmap box $window {lindex $box 1}]] - $hold_margin}]
set hold_x1 [expr {[tcl::mathfunc::max {*}[lmap box $window {lindex $box 2}]] + $hold_margin}]
set hold_y1 [expr {[tcl::mathfunc::max {*}[lmap box $window {lindex $box 3}]] + $hold_margin}]
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getName] in $changed_nets} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set box [$wire getBBox]
  if {[$box xMax] < $hold_x0 || [$box xMin] > $hold_x1 || [$box yMax] < $hold_y0 || [$box yMin] > $hold_y1} {
    continue
  }
  $net setSpecial
  lappend held_nets $net
}
puts [format "nets held: %d with wire in (%.2f, %.2f) to (%.2f, %.2f)" [llength $held_nets] \
  [expr {$hold_x0 / double($dbu)}] [expr {$hold_y0 / double($dbu)}] \
  [expr {$hold_x1 / double($dbu)}] [expr {$hold_y1 / double($dbu)}]]
detailed_route -output_drc $eco_dir/drc.rpt -verbose 1
foreach net $held_nets {
  $net clearSpecial
}
if {[info exists ::env(ROUTE_CHECK_TCL)]} {
  source $::env(ROUTE_CHECK_TCL)
}

# Design rules around the change, with the held wires as ordinary wires again
set check_box [list $hold_x0 $hold_y0 $hold_x1 $hold_y1]
foreach net [list $mask_net $doublet_net $waste_net $or_tie] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    eco_error "net [$net getName] has no wire after routing"
  }
  set box [$wire getBBox]
  lassign $check_box x0 y0 x1 y1
  set check_box [list [expr {min($x0, [$box xMin] - $hold_margin)}] [expr {min($y0, [$box yMin] - $hold_margin)}] \
    [expr {max($x1, [$box xMax] + $hold_margin)}] [expr {max($y1, [$box yMax] + $hold_margin)}]]
}
drt::check_drc -output_file $eco_dir/check_drc.rpt -box $check_box
set channel [open $eco_dir/check_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "design rule violations around the change: $violations"
if {$violations > 0} {
  eco_error "$violations design rule violations around the change (check_drc.rpt)"
}
check_antennas

# What the change touched
# No cell may be added, removed or moved, no supply wire may change, and no net but the
# changed ones may be wired anew.
set after [layout_record]
foreach name [dict keys [dict get $before inst]] {
  if {![dict exists $after inst $name]} {
    eco_error "cell $name was removed"
  }
  if {[dict get $before inst $name] ne [dict get $after inst $name]} {
    eco_error "cell $name was changed or moved"
  }
}
if {[dict size [dict get $after inst]] != [dict size [dict get $before inst]]} {
  eco_error "cells were added"
}
if {[dict get $before special] ne [dict get $after special]} {
  eco_error "supply wiring changed"
}
set rerouted {}
dict for {name record} [dict get $after net] {
  if {![dict exists $before net $name] || [dict get $before net $name] ne $record} {
    lappend rerouted $name
  }
}
puts "nets rerouted: [llength $rerouted] ([join [lsort $rerouted] {, }])"
foreach name $rerouted {
  if {$name ni $changed_nets} {
    eco_error "net $name was wired anew, though the change does not touch it"
  }
}

# Timing of the changed paths on extracted wires, nominal RC
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef
foreach name $changed_nets {
  report_net -digits 3 $name
}
report_checks -through [get_pins [$or_gate getName]/X] -path_delay max -group_path_count 4 \
  -endpoint_path_count 1 -format end -digits 3
report_checks -through [get_pins [$or_gate getName]/X] -path_delay max -fields {slew cap} -digits 3
report_checks -through [get_pins [$or_gate getName]/X] -path_delay min -group_path_count 4 \
  -endpoint_path_count 1 -format end -digits 3

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
