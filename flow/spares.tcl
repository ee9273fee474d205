# Spare groups for metal-only changes

# Cells of one group, with their input pins
set spare_cells {
  nand2_0 sg13g2_nand2_1 {A B}
  nand2_1 sg13g2_nand2_1 {A B}
  nor2_0 sg13g2_nor2_1 {A B}
  nor2_1 sg13g2_nor2_1 {A B}
  inv_0 sg13g2_inv_1 {A}
  inv_1 sg13g2_inv_1 {A}
  ao21 sg13g2_a21o_1 {A1 A2 B1}
  oa21 sg13g2_o21ai_1 {A1 A2 B1}
  mux2 sg13g2_mux2_1 {A0 A1 S}
  xor2 sg13g2_xor2_1 {A B}
  buf sg13g2_buf_1 {A}
  flop sg13g2_dfrbp_1 {D CLK RESET_B}
}

# Groups stand on a grid of 200 um at most, and every row point lies within 140 um of
# one, which leaves 10 um of the 150 um target for the sampling and legalizing
set spare_pitch 200.0
set spare_reach 140.0

# One group near a point
# Every input is tied low, the flop's clock and reset too, by tie cells of at most
# eight loads each, since the kit's fanout limit is eight. The gates and ties are kept
# from repair. The flop is left free, since the clock tree builder stops on a fixed one.
proc add_spare_group {name x y} {
  set db [ord::get_db]
  set tie_master [$db findMaster sg13g2_tielo]
  set loads 8
  set ties 0
  set members {}
  set tie_nets {}
  foreach {cell master pins} $::spare_cells {
    set inst [odb::dbInst_create $::block [$db findMaster $master] ${name}_$cell]
    foreach pin $pins {
      if {$loads == 8} {
        set tie [odb::dbInst_create $::block $tie_master ${name}_tie_$ties]
        set low [odb::dbNet_create $::block ${name}_low_$ties]
        [$tie findITerm L_LO] connect $low
        lappend members $tie
        lappend tie_nets $low
        set loads 0
        incr ties
      }
      [$inst findITerm $pin] connect $low
      incr loads
    }
    lappend members $inst
  }
  foreach inst $members {
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
}

# Row boxes in microns
proc row_boxes {} {
  set boxes {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    lappend boxes [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
      [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
  }
  return $boxes
}

# Groups on a grid over the core
# The core is cut into squares of at most the pitch. A square that holds rows, in the
# west region, the east strip or a channel between SRAMs, gets one group at the point of
# its rows nearest its centre, a little inside so that legalizing moves it little. Rows
# still beyond reach of every group, at the column's edges say, then get groups of their
# own, placed where the first such row point lies.
proc place_spare_groups {} {
  set core [$::block getCoreArea]
  set x0 [expr {[$core xMin] / double($::dbu)}]
  set y0 [expr {[$core yMin] / double($::dbu)}]
  set width [expr {[$core dx] / double($::dbu)}]
  set height [expr {[$core dy] / double($::dbu)}]
  set columns [expr {int(ceil($width / $::spare_pitch))}]
  set rows [expr {int(ceil($height / $::spare_pitch))}]
  set step_x [expr {$width / $columns}]
  set step_y [expr {$height / $rows}]
  set boxes [row_boxes]
  set points {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set left [expr {$x0 + $i * $step_x}]
      set bottom [expr {$y0 + $j * $step_y}]
      set right [expr {$left + $step_x}]
      set top [expr {$bottom + $step_y}]
      set centre_x [expr {($left + $right) / 2}]
      set centre_y [expr {($bottom + $top) / 2}]
      set best ""
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set bx0 [expr {max($bx0, $left) + 4}]
        set by0 [expr {max($by0, $bottom)}]
        set bx1 [expr {min($bx1, $right) - 4}]
        set by1 [expr {min($by1, $top) - 3.78}]
        if {$bx0 >= $bx1 || $by0 > $by1} {
          continue
        }
        set px [expr {min(max($centre_x, $bx0), $bx1)}]
        set py [expr {min(max($centre_y, $by0), $by1)}]
        set distance [expr {hypot($px - $centre_x, $py - $centre_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $px $py]
        }
      }
      if {$best ne ""} {
        lappend points [lrange $best 1 2]
      }
    }
  }
  set grid_groups [llength $points]

  # Row points every 20 um along every SPARE_ROW_STEP-th row, in the database's order (each
  # column's pieces from the bottom up), the first counted as one. Release 1.0 takes every
  # fifth row, which leaves out the core's bottom row; its finished layout still met the
  # distance. The derivative takes every row, since one of its bottom-row cells lay beyond
  # reach of every group when that row was left out.
  set row_step 5
  if {[info exists ::env(SPARE_ROW_STEP)]} {
    set row_step $::env(SPARE_ROW_STEP)
  }
  set samples {}
  set index 0
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {[incr index] % $row_step} {
      continue
    }
    for {set x $bx0} {$x <= $bx1} {set x [expr {$x + 20}]} {
      lappend samples [list $x $by0]
    }
  }
  set reach $::spare_reach
  foreach sample $samples {
    lassign $sample sx sy
    set covered 0
    foreach point $points {
      if {hypot([lindex $point 0] - $sx, [lindex $point 1] - $sy) <= $reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend points [list [expr {min($sx + 4, $x0 + $width - 8)}] $sy]
    }
  }

  set index 0
  foreach point $points {
    add_spare_group spare_$index {*}$point
    incr index
  }
  puts "spare groups: $grid_groups on the grid, [expr {[llength $points] - $grid_groups}] added for reach"
}

# The group beside the waste output register, found back from the sort_out[3] pad
# through any buffers
proc place_waste_spare_group {} {
  set pad [$::block findInst [port_pad sort_out\[3\]]]
  set net [[$pad findITerm c2p] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "sort_out\[3\] has no register"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      error "sort_out\[3\] is driven by [$inst getName], not a register"
    }
    set net [$input getNet]
  }
  lassign [location $inst] x y
  puts "waste output register: [$inst getName]"
  add_spare_group spare_waste [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

proc report_spare_area {} {
  set spare 0.0
  set other 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[string match spare_* [$inst getName]]} {
      set spare [expr {$spare + $area}]
    } else {
      set other [expr {$other + $area}]
    }
  }
  puts [format "spare cells: %.0f um2, %.2f%% of the other cells' area" \
    [expr {$spare / $::dbu / $::dbu}] [expr {100 * $spare / $other}]]
}
