# Picture of the routed layout, drawn from its DEF

set kit $::env(KIT_DIR)
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/sg13g2_io.lef
read_lef $kit/lef/bondpad_70x70.lef
foreach lef [glob $kit/lef/RM_IHPSG13_1P_*.lef] {
  read_lef $lef
}
read_def [file normalize $::env(PICTURE_DEF)]

# Clock wiring only
# At this size the signal wiring covers the whole core in one colour, so we draw the pads, the SRAMs
# and the routed clock tree, and leave out supply and signal wires and the fill and decap cells.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/Physical/*" visible false

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width 600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width $width \
  [file normalize $::env(PICTURE)]
