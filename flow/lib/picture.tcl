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

# HIGHLIGHT
# Cells that match the pattern are highlighted over the placement, without wires, and the view
# is their box with a margin of 50 um.
set pattern [expr {[info exists ::env(PICTURE_HIGHLIGHT)] ? $::env(PICTURE_HIGHLIGHT) : ""}]
if {$pattern ne ""} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    select -type Inst -name $pattern -highlight 4
    set box {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lassign [$inst getLocation] x y
            if {$box eq {}} {
                set box [list $x $y $x $y]
            }
            lassign $box left bottom right top
            set box [list [expr {min($left, $x)}] [expr {min($bottom, $y)}] [expr {max($right, $x)}] [expr {max($top, $y)}]]
        }
    }
    if {$box eq {}} {
        error "picture: no cell matches $pattern"
    }
    set margin [expr {50 * $units}]
    lassign $box left bottom right top
    set area [lmap value [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]] {
        expr {double($value) / $units}
    }]
}
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
