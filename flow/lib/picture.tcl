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

# PLACEMENT VIEW
# At die scale the routing, the TopMetal grid and the row and grid overlays of a routed layout
# cover every cell, so only the instances are drawn. The TopMetal layers are hidden too, because
# the blockages of the partition's abstract and those over the SRAMs would otherwise cover them.
if {$::env(PICTURE_PLACEMENT)} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/Top*" visible false
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Rows/*" visible false
    gui::set_display_controls "Misc/Gcell grid" visible false
    gui::set_display_controls "Misc/Manufacturing Grid" visible false
    gui::set_display_controls "Misc/Access Points" visible false
    gui::set_display_controls "Misc/Module view" visible false
}

# Offscreen there is no window to fit, so the area is the die.
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $units}}]

# HIGHLIGHT
# The cells named in the file, one a line, are drawn in a highlight colour over the die, and every
# other standard cell is hidden, so that only they, the macros and the pads stand out.
set cell_file [expr {[info exists ::env(PICTURE_CELLS)] ? $::env(PICTURE_CELLS) : ""}]
if {$cell_file ne ""} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Misc/*" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Tracks/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    set handle [open $cell_file]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    foreach name $names {
        if {[[ord::get_db_block] findInst $name] eq "NULL"} {
            error "picture: no cell $name in $::env(PICTURE_DEF)"
        }
        select -type Inst -name $name -highlight 3
    }
    puts "picture: [llength $names] cells highlighted"
}
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
