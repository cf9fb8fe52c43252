read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Nets/Power" visible $::env(PICTURE_SUPPLY)
gui::set_display_controls "Nets/Ground" visible $::env(PICTURE_SUPPLY)
gui::set_display_controls "Tracks/*" visible false
# Offscreen there is no window to fit, so the area is the die.
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $units}}]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
