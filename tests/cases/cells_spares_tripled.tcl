# Two more spare groups beside every group, on the same ties, which take the spare area
# over its limit. A single copy is not enough at every layout: on the six-slot layout of
# d64ac2d, whose spares are 1.01% of the cell area, the area stayed within the 2% limit.
set db [ord::get_db]
set added 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_([^_]+)_(.*)$} [$inst getName] -> group cell]} {
    continue
  }
  foreach copy_name {copy second} {
    set copy [odb::dbInst_create $block [$inst getMaster] spare_${group}${copy_name}_$cell]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    incr added
  }
}
puts "case: $added spare cells added"
