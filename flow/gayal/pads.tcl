source flow/gayal/padmap.tcl
set block [ord::get_db_block]

# PAD MAP AGAINST NETLIST
# The pad map is the deliverable, so a pad cell that differs from it in the netlist stops the floorplan.
set mapped {}
foreach side {south east north west} {
    foreach {name signal master} $pad_order($side) {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "pad $name ($signal) of the pad map is not in the netlist"
        }
        set actual [[$inst getMaster] getName]
        if {$actual ne $master} {
            error "pad $name is $actual in the netlist and $master in the pad map"
        }
        lappend mapped $name
    }
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [lsearch -exact $mapped [$inst getName]] < 0} {
        error "pad [$inst getName] is in the netlist but not in the pad map"
    }
}

# PAD SUPPLIES
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# PAD ROWS
# The pad row starts inside the seal ring and the bond pads, which sit outboard of each pad.
set pad_depth [lindex [site_size sg13g2_ioSite] 1]
make_fake_io_site -name pad_corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite -corner_site pad_corner_site \
    -offset [expr {$sealring_offset + $bondpad_size}]

# PADS
# The rows run west to east and south to north, so the north and west sides go in reverse pin order.
proc pad_names {entries} {
    set names {}
    foreach {name signal master} $entries {
        lappend names $name
    }
    return $names
}
place_pads -row IO_SOUTH [pad_names $pad_order(south)]
place_pads -row IO_EAST [pad_names $pad_order(east)]
place_pads -row IO_NORTH [lreverse [pad_names $pad_order(north)]]
place_pads -row IO_WEST [lreverse [pad_names $pad_order(west)]]
place_corners sg13g2_Corner

# FILLERS
# Widest first, so that each gap takes the fewest cells.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match sg13g2_Filler* [$master getName]]} {
            lappend fillers [list [$master getName] [$master getWidth]]
        }
    }
}
set fillers [lmap entry [lsort -integer -decreasing -index 1 $fillers] {lindex $entry 0}]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$fillers
}
connect_by_abutment

# BOND PADS
set pads [lmap inst [$block getInsts] {
    expr {[string match sg13g2_IOPad* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
place_bondpad -bond $bondpad_master -offset [list $bondpad_shift [expr {-$bondpad_size}]] $pads
remove_io_rows

# PORT PINS ON METAL5
# The bond pad's pin has a shape on every layer from Metal2 to TopMetal2, and the pad placement
# puts each signal port on the topmost. Signals stay at Metal5 and below (the supplies alone
# reach TopMetal2), so each signal port is drawn again on Metal5 over the same pad opening.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set boxes {}
        set above 0
        foreach box [$bpin getBoxes] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[[$box getTechLayer] getRoutingLevel] > [$metal5 getRoutingLevel]} {
                set above 1
            }
        }
        if {!$above} {
            continue
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set new [odb::dbBPin_create $bterm]
        foreach box $boxes {
            odb::dbBox_create $new $metal5 {*}$box
        }
        $new setPlacementStatus $status
        incr moved
    }
}
puts "$moved signal port pins drawn on Metal5 at their bond pads"
