#!/usr/bin/env tclsh
# Internal clock latency of the kit SRAMs, taken as the hold time of A_DIN at the given slews.
# Sourced, it gives sram_latency; run, it prints the plan's table:
#   tclsh flow/gayal/sram_latency.tcl SLOW_CLOCK_SLEW SLOW_DATA_SLEW FAST_CLOCK_SLEW FAST_DATA_SLEW

# LIBERTY TABLES
proc numbers {text} {
    return [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $text]
}

# The two hold tables (rise and fall) of the A_DIN bus, as {index_1 index_2 values}.
proc hold_tables {liberty} {
    set channel [open $liberty]
    set text [read $channel]
    close $channel
    set start [string first "bus(A_DIN)" $text]
    if {$start < 0} {
        error "$liberty has no A_DIN bus"
    }
    set text [string range $text $start end]
    set hold [string first "hold_rising" $text]
    set next_bus [string first "bus(" $text 10]
    if {$hold < 0 || ($next_bus >= 0 && $hold > $next_bus)} {
        error "$liberty has no hold check on A_DIN"
    }
    set tables {}
    set position $hold
    foreach kind {rise_constraint fall_constraint} {
        set position [string first $kind $text $position]
        set close [string first ");" $text [string first "values" $text $position]]
        set body [string range $text $position $close]
        regexp {index_1\s*\(([^)]*)\)} $body -> index_1
        regexp {index_2\s*\(([^)]*)\)} $body -> index_2
        regexp {values\s*\((.*)} $body -> values
        lappend tables [list [numbers $index_1] [numbers $index_2] [numbers $values]]
    }
    return $tables
}

# Linear interpolation inside the table, the nearest edge outside it.
proc bracket {axis value} {
    set last [expr {[llength $axis] - 1}]
    for {set i 0} {$i < $last - 1 && $value > [lindex $axis [expr {$i + 1}]]} {incr i} {}
    set low [lindex $axis $i]
    set high [lindex $axis [expr {$i + 1}]]
    set weight [expr {min(1.0, max(0.0, ($value - $low) / ($high - $low)))}]
    return [list $i $weight]
}

proc lookup {table row_value column_value} {
    lassign $table rows columns values
    set width [llength $columns]
    lassign [bracket $rows $row_value] r wr
    lassign [bracket $columns $column_value] c wc
    set v00 [lindex $values [expr {$r * $width + $c}]]
    set v01 [lindex $values [expr {$r * $width + $c + 1}]]
    set v10 [lindex $values [expr {($r + 1) * $width + $c}]]
    set v11 [lindex $values [expr {($r + 1) * $width + $c + 1}]]
    return [expr {(1 - $wr) * ((1 - $wc) * $v00 + $wc * $v01) + $wr * ((1 - $wc) * $v10 + $wc * $v11)}]
}

# Rows of the kit's table are the clock slew, columns the data slew; the later of rise and fall counts.
proc sram_latency {liberty clock_slew data_slew} {
    set latency 0.0
    foreach table [hold_tables $liberty] {
        set latency [expr {max($latency, [lookup $table $clock_slew $data_slew])}]
    }
    return $latency
}

# TABLE
if {[info script] eq $argv0} {
    if {[llength $argv] != 4} {
        error "usage: sram_latency.tcl SLOW_CLOCK_SLEW SLOW_DATA_SLEW FAST_CLOCK_SLEW FAST_DATA_SLEW"
    }
    lassign $argv slow_clock slow_data fast_clock fast_data
    set sram_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
    set corners [list slow_1p08V_125C $slow_clock $slow_data fast_1p32V_m55C $fast_clock $fast_data]
    puts "=========  ======  ======"
    puts "Macro      L slow  L fast"
    puts "=========  ======  ======"
    foreach size {256x32 256x48 256x64} {
        set line [format "%-9s" $size]
        foreach {corner clock_slew data_slew} $corners {
            set liberty $sram_dir/RM_IHPSG13_1P_${size}_c2_bm_bist_${corner}.lib
            append line [format "  %6.3f" [sram_latency $liberty $clock_slew $data_slew]]
        }
        puts $line
    }
    puts "=========  ======  ======"
}
