read_db $::env(IMAGE_ODB)
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] \
  -width 800 $::env(IMAGE_PNG)
