# Holds the layout to the decap and spare targets

set kit $::env(KIT_DIR)
set layout_def $::env(CHECK_DEF)

set failures 0
set passes 0
proc result {name ok message} {
  if {$ok} {
    incr ::passes
    puts "PASS $name: $message"
  } else {
    incr ::failures
    puts "FAIL $name: $message"
  }
}

foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70} {
  read_lef $kit/lef/$lef.lef
}
foreach lef [glob $kit/lef/RM_IHPSG13_1P_*.lef] {
  read_lef $lef
}
read_def $layout_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A case may change the layout before the checks
if {[info exists ::env(CASE_SCRIPT)] && $::env(CASE_SCRIPT) ne ""} {
  source $::env(CASE_SCRIPT)
}

# Cell classes
# Standard-cell area counts every row cell but fill and decap (ties, antenna diodes and spares count), as the sign-off placement figure does.
set cell_area 0.0
set decap_area 0.0
set spare_area 0.0
set decap_cells 0
set cells {}
set groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match sg13g2_decap_* $name]} {
    set decap_area [expr {$decap_area + $area}]
    incr decap_cells
    continue
  }
  if {[string match sg13g2_fill_* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[regexp {^spare_([^_]+)_} [$inst getName] -> group]} {
    set spare_area [expr {$spare_area + $area}]
    dict lappend groups $group [list $inst $x $y]
  } else {
    lappend cells [list [$inst getName] $x $y]
  }
}

# Decap share
set decap_share [expr {$cell_area > 0 ? 100.0 * $decap_area / $cell_area : 0.0}]
result decap_share [expr {$cell_area > 0 && $decap_share >= 10.0}] \
  [format "%.2f%% of %.0f um2 of standard cells (at least 10), %d decap cells of %.0f um2" \
    $decap_share $cell_area $decap_cells $decap_area]

# Spare groups
# A group stands at the mean of its cells' centres, and its widest spread from there is
# reported. Each group must hold the gates that the flow puts in one, with every input on
# a tie cell's net.
set group_masters {
  sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_a21o_1 1 sg13g2_o21ai_1 1
  sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_buf_1 1 sg13g2_dfrbp_1 1
}
set centres {}
set group_problems {}
set loose_inputs 0
set widest 0.0
dict for {group members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  set counts {}
  foreach member $members {
    lassign $member inst x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    dict incr counts [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set tied 0
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        incr loose_inputs
        lappend group_problems "[$iterm getName] untied"
      }
    }
  }
  set centre_x [expr {$sum_x / [llength $members]}]
  set centre_y [expr {$sum_y / [llength $members]}]
  lappend centres [list $group $centre_x $centre_y]
  foreach member $members {
    set spread [expr {hypot([lindex $member 1] - $centre_x, [lindex $member 2] - $centre_y)}]
    set widest [expr {max($widest, $spread)}]
  }
  foreach {master count} $group_masters {
    if {![dict exists $counts $master] || [dict get $counts $master] < $count} {
      lappend group_problems "spare_$group lacks $master"
    }
  }
}
result spare_groups [expr {[llength $centres] > 0 && [llength $group_problems] == 0}] \
  [format "%d groups, %d inputs not on a tie net, widest %.1f um from its centre %s" \
    [llength $centres] $loose_inputs $widest [lrange $group_problems 0 2]]

# Distance to the nearest group
# Centres are binned by 150 um, so that each cell looks at its own bin and the eight
# around it first, and at every group only when none of those lies within reach.
set reach 150.0
set bins {}
foreach centre $centres {
  lassign $centre group x y
  dict lappend bins [list [expr {int(floor($x / $reach))}] [expr {int(floor($y / $reach))}]] $centre
}
set worst 0.0
set worst_cell ""
set worst_group ""
foreach cell $cells {
  lassign $cell name x y
  set column [expr {int(floor($x / $reach))}]
  set row [expr {int(floor($y / $reach))}]
  set nearest ""
  set best 1e30
  foreach i {-1 0 1} {
    foreach j {-1 0 1} {
      set key [list [expr {$column + $i}] [expr {$row + $j}]]
      if {![dict exists $bins $key]} {
        continue
      }
      foreach centre [dict get $bins $key] {
        set distance [expr {hypot([lindex $centre 1] - $x, [lindex $centre 2] - $y)}]
        if {$distance < $best} {
          set best $distance
          set nearest [lindex $centre 0]
        }
      }
    }
  }
  if {$best > $reach} {
    foreach centre $centres {
      set distance [expr {hypot([lindex $centre 1] - $x, [lindex $centre 2] - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest [lindex $centre 0]
      }
    }
  }
  if {$best > $worst} {
    set worst $best
    set worst_cell [format "%s at (%.1f, %.1f)" $name $x $y]
    set worst_group spare_$nearest
  }
}
result spare_distance [expr {[llength $cells] > 0 && [llength $centres] > 0 && $worst <= $reach}] \
  [format "%.1f um from %s to %s (at most %.0f), over %d cells" $worst $worst_cell $worst_group $reach [llength $cells]]

# Spare area
set spare_share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
result spare_area [expr {$spare_area > 0 && $spare_share <= 2.0}] \
  [format "%.2f%% of standard-cell area (at most 2), %.0f um2" $spare_share $spare_area]

puts "$passes passed, $failures failed"
if {$failures > 0} {
  exit 1
}
