# Spare groups taken out of a 400 um square in the middle of the west region, west of the
# SRAM column, and one input of the waste output's group cut from its tie. The spare
# distance and spare group checks must report them.
set core [$block getCoreArea]
set column_west [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_west [expr {min($column_west, [[$inst getBBox] xMin])}]
  }
}
set middle_x [expr {([$core xMin] + $column_west) / 2.0 / $dbu}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set removed 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {abs($x - $middle_x) <= 200 && abs($y - $middle_y) <= 200} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
[[$block findInst spare_waste_nand2_0] findITerm A] disconnect
puts [format "case: %d spare cells removed around (%.0f, %.0f), spare_waste_nand2_0/A cut" $removed $middle_x $middle_y]
