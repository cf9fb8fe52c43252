#!/usr/bin/env tclsh
# Writes the bond pad centres of the routed chip in pin order: tclsh flow/gayal/bondpads.tcl DEF CSV

set here [file dirname [info script]]
source [file join $here padmap.tcl]
source [file join $here setup.tcl]
lassign $argv def_file output

# BOND PADS IN THE DEF
# Each pad's bond pad is the instance IO_BOND_<pad>, and the square cell's centre does not depend on
# its orientation.
set units 1000.0
set origins [dict create]
set channel [open $def_file]
while {[gets $channel line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> units
    if {[regexp "^\\s*- IO_BOND_(\\S+) $bondpad_master \\+ \\S+ \\( (-?\[0-9\]+) (-?\[0-9\]+) \\)" $line -> pad x y]} {
        dict set origins $pad [list $x $y]
    }
    if {[string match "END COMPONENTS*" $line]} {
        break
    }
}
close $channel

# TABLE
set rows [list "pin,side,signal,pad_cell,pad,bond_pad_x_um,bond_pad_y_um"]
set pin 0
foreach side {south east north west} {
    foreach {name signal master} $pad_order($side) {
        incr pin
        if {![dict exists $origins $name]} {
            error "pad $name has no bond pad IO_BOND_$name in $def_file"
        }
        # The DEF's unit reads as an integer, which would cut a position between microns.
        lassign [dict get $origins $name] x y
        lappend rows [format "%d,%s,%s,%s,%s,%.3f,%.3f" $pin $side $signal $master $name \
            [expr {$x / double($units) + $bondpad_size / 2.0}] [expr {$y / double($units) + $bondpad_size / 2.0}]]
    }
}
if {[dict size $origins] != $pin} {
    error "[dict size $origins] bond pads in $def_file for $pin pads in the pad map"
}

set channel [open $output w]
puts $channel [join $rows \n]
close $channel
puts "bond pads: $pin in $output"
