# Every decap cell taken out, which the decap share check must report
set removed 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "case: $removed decap cells removed"
