# Picture of a layout, drawn from its DEF

set kit $::env(KIT_DIR)
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/sg13g2_io.lef
read_lef $kit/lef/bondpad_70x70.lef
foreach lef [glob $kit/lef/RM_IHPSG13_1P_*.lef] {
  read_lef $lef
}
read_def [file normalize $::env(PICTURE_DEF)]

# Supply wiring hidden, since it would cover the cells
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible true
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 800 \
  [file normalize $::env(PICTURE)]
