# SRAM column near the east edge of the core

# Instances of a master, in name order (channel 0 before 1, bank 0 before 1)
proc memories {master_pattern} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}
set tree_memory [memories RM_IHPSG13_1P_256x48*]
set moment_memories [memories RM_IHPSG13_1P_64x64*]
set bank_memories [memories RM_IHPSG13_1P_256x64*]
if {[llength $tree_memory] != 1 || [llength $moment_memories] != 2 || [llength $bank_memories] < 6} {
  error "unexpected SRAMs: $tree_memory $moment_memories $bank_memories"
}

# Stack from the south
# Each entry is the space below the SRAM and its orientation. Pins lie on the bottom
# edge in R0, so MX turns them north. The tree faces north into a 50 um channel, the
# moment SRAMs share a 130 um channel and each bank pair a 150 um one. Back-to-back SRAMs
# stand 20 um apart, which their halos fill, so no rows lie between them. At 60 and 80 um
# the global routes overflowed at the channels' west mouths by up to a third.
set halo 10.0
set stack {}
lappend stack [list $tree_memory $halo MX]
lappend stack [list [lindex $moment_memories 0] 50.0 MX]
lappend stack [list [lindex $moment_memories 1] 130.0 R0]
foreach {lower upper} $bank_memories {
  lappend stack [list $lower 20.0 MX]
  if {$upper ne ""} {
    lappend stack [list $upper 150.0 R0]
  }
}

# The column's east edge leaves a strip of 95 um for the east output registers, and the
# rest of the core's width lies west of it for the logic that feeds the SRAMs
set column_width 0.0
foreach entry $stack {
  set column_width [expr {max($column_width, [[[$block findInst [lindex $entry 0]] getMaster] getWidth] / double($dbu))}]
}
set column_x [expr {$core_x + $core_width - 95.0 - $column_width}]
set y $core_y
foreach entry $stack {
  lassign $entry name space orientation
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set y [expr {$y + $space}]
  set x_snapped [expr {round($column_x / 0.48) * 0.48}]
  set y_snapped [expr {round($y / 0.42) * 0.42}]
  place_macro -macro_name $name -location [list $x_snapped $y_snapped] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set y [expr {$y + [$master getHeight] / double($dbu)}]
}
set column_top [expr {$y + $halo}]
if {$column_top > $core_y + $core_height} {
  error "the SRAM column ends at $column_top, above the core"
}

# No rows within the halos
cut_rows -halo_width_x $halo -halo_width_y $halo
