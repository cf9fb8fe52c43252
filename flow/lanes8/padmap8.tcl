#!/usr/bin/env tclsh
set here [file dirname [info script]]
source [file join $here .. gayal padmap.tcl]
source [file join $here .. gayal setup.tcl]
source [file join $here gayal8.tcl]
lassign $argv def_file lef_file run output

# PAD CELL SIZES
set sizes [dict create]
set macro ""
set channel [open $lef_file]
while {[gets $channel line] >= 0} {
    regexp {^MACRO (\S+)} $line -> macro
    if {$macro ne "" && [regexp {^\s*SIZE ([0-9.]+) BY ([0-9.]+)} $line -> width height]} {
        dict set sizes $macro [list $width $height]
    }
    if {[regexp {^END (\S+)} $line -> name] && $name eq $macro} {
        set macro ""
    }
}
close $channel

# PLACEMENT IN THE DEF
set units 1000.0
set die {}
set placed [dict create]
set channel [open $def_file]
while {[gets $channel line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> units
    if {[regexp {^DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> x0 y0 x1 y1]} {
        set die [lmap value [list $x0 $y0 $x1 $y1] {expr {$value / double($units)}}]
    }
    if {[regexp {^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?[0-9]+) (-?[0-9]+) \) (\S+)} $line -> name master x y orient]} {
        dict set placed $name [list $master [expr {$x / double($units)}] [expr {$y / double($units)}] $orient]
    }
    if {[string match "END COMPONENTS*" $line]} {
        break
    }
}
close $channel

lassign $die die_x0 die_y0 die_x1 die_y1
if {$die eq "" || abs($die_x1 - $die_x0 - $die_side) > 0.001 || abs($die_y1 - $die_y0 - $die_side) > 0.001} {
    error "$def_file has die $die, the settings a square of $die_side um"
}

# A cell turned a quarter keeps its origin at the lower left of the turned outline.
proc centre {entry width height} {
    lassign $entry master x y orient
    if {$orient in {E W FE FW}} {
        lassign [list $height $width] width height
    }
    return [list [expr {$x + $width / 2.0}] [expr {$y + $height / 2.0}]]
}

# PADS AND BOND PADS
# Along its side each pad follows the one before it in pin order, and its bond pad stands outboard.
set directions {south {1 0 0 -1} east {0 1 1 0} north {-1 0 0 1} west {0 -1 -1 0}}
set rows {}
set pitches {}
set pin 0
foreach side {south east north west} {
    lassign [dict get $directions $side] along_x along_y out_x out_y
    set previous {}
    foreach {name signal master} $pad_order($side) {
        incr pin
        foreach instance [list $name IO_BOND_$name] {
            if {![dict exists $placed $instance]} {
                error "$instance of pin $pin ($signal) is not placed in $def_file"
            }
        }
        set pad [dict get $placed $name]
        if {[lindex $pad 0] ne $master} {
            error "pad $name is [lindex $pad 0] in $def_file and $master in the pad map"
        }
        lassign [centre $pad {*}[dict get $sizes $master]] pad_x pad_y
        lassign [centre [dict get $placed IO_BOND_$name] $bondpad_size $bondpad_size] bond_x bond_y
        if {($bond_x - $pad_x) * $out_x + ($bond_y - $pad_y) * $out_y <= 0} {
            error "the bond pad of $name is not outboard of it on the $side side"
        }

        if {$previous ne ""} {
            set step [expr {($pad_x - [lindex $previous 0]) * $along_x + ($pad_y - [lindex $previous 1]) * $along_y}]
            if {$step <= 0} {
                error "pad $name (pin $pin) does not follow pin [expr {$pin - 1}] along the $side side"
            }
            lappend pitches [format %.3f $step]
        }
        set previous [list $pad_x $pad_y]

        lappend rows [list $pin $side ``$signal`` ``$master`` ``$name`` {*}[lmap value \
            [list $pad_x $pad_y $bond_x $bond_y] {format %.3f $value}]]
    }
}
if {[llength [lsort -unique $pitches]] != 1} {
    error "the pads stand at unequal pitches: [lsort -unique $pitches] um"
}
set pitch [string trimright [string trimright [lindex $pitches 0] 0] .]

# TABLE
set headings {Pin Side Signal "Pad cell" Instance "Pad x" "Pad y" "Bond pad x" "Bond pad y"}
set widths {}
for {set column 0} {$column < [llength $headings]} {incr column} {
    set width [string length [lindex $headings $column]]
    foreach row $rows {
        set width [expr {max($width, [string length [lindex $row $column]])}]
    }
    lappend widths $width
}
source [file join $here .. lib rst_table.tcl]
proc paragraph {words} {
    set lines {}
    set current ""
    foreach word $words {
        if {$current ne "" && [string length "$current $word"] > 88} {
            lappend lines $current
            set current $word
        } else {
            set current [string trimleft "$current $word"]
        }
    }
    lappend lines $current
    return "[join $lines \n]\n\n"
}

set title "Pad map of gayal8"
set text "$title\n[string repeat = [string length $title]]\n\n"
append text [paragraph [list ``gayal8``, the chip of release 2.0, keeps the package, pins, pad cells and \
    pad order of release 1.0 (Pad map) on a die of [format %.2f $die_side] um square, with its pads at a \
    pitch of $pitch um. Each pad cell carries a [format %g $bondpad_size] um bond pad outboard of it. \
    Positions are the centres of the pad cell and of its bond pad, in um from the southwest corner of the die.]]
append text [paragraph [list This table is generated by ``flow/lanes8/padmap8.tcl`` from ``flow/gayal/padmap.tcl`` \
    and the DEF of ``gayal8`` in run $run (``make padmap8``). ``make check-padmap8`` holds it to the DEF \
    of the build at hand.]]
append text "[rule $widths]\n[line $widths $headings]\n[rule $widths]\n"
foreach row $rows {
    append text "[line $widths $row]\n"
}
append text "[rule $widths]\n"

set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "pad map of gayal8: $pin pads at a pitch of $pitch um in $output"
