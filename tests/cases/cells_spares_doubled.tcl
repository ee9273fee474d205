# A second spare group beside every group, on the same ties, which takes the spare area
# over its limit
set db [ord::get_db]
set added 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_([^_]+)_(.*)$} [$inst getName] -> group cell]} {
    continue
  }
  set copy [odb::dbInst_create $block [$inst getMaster] spare_${group}copy_$cell]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus PLACED
  incr added
}
puts "case: $added spare cells added"
