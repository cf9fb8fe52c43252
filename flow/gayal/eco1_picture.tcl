read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The ECO's cells are highlighted over the placement, without wires.
gui::set_display_controls "*" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
select -type Inst -name eco1_* -highlight 4
foreach name $::env(PICTURE_EXTRA) {
    select -type Inst -name $name -highlight 4
}

# The view is the box of the copied gates, with a margin.
set units [[ord::get_db_block] getDbUnitsPerMicron]
set box {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match eco1_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        if {$box eq {}} {
            set box [list $x $y $x $y]
        }
        lassign $box left bottom right top
        set box [list [expr {min($left, $x)}] [expr {min($bottom, $y)}] [expr {max($right, $x)}] [expr {max($top, $y)}]]
    }
}
set margin [expr {50 * $units}]
lassign $box left bottom right top
set area [lmap value [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]] {
    expr {double($value) / $units}
}]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
