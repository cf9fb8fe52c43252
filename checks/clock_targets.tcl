proc clock_targets {} {
    lassign $::env(CHECK_SRAM_SLEWS) clock_slew data_slew

    # The targets are nominal, so the variation derates of the constraints are taken off.
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0

    # LATENCY OF EACH SRAM
    set latency [dict create]
    foreach lib $::env(CHECK_LIBS) {
        if {[regexp {(RM_IHPSG13_[^/]*_bm_bist)_[^/]*\.lib$} $lib -> macro]} {
            dict set latency $macro [sram_latency $lib $clock_slew $data_slew]
        }
    }

    # ARRIVALS
    # The clock is created at the CLK pad, so each arrival counts from the pad. SRAM clock pins
    # are among the registers' clock pins.
    # all_registers -clock also returns the receive registers behind the clock mux, which the
    # mode's case analysis gives to rx_clk alone, so each pin's own clocks decide.
    set sinks {}
    set other_clocks 0
    set mixed {}
    foreach pin [all_registers -clock_pins] {
        set clocks [lsort [lmap clock [get_property $pin clocks] {get_full_name $clock}]]
        if {"core_clk" ni $clocks} {
            incr other_clocks
        } elseif {[llength $clocks] > 1} {
            lappend mixed "[get_full_name $pin] ([join $clocks {, }])"
        } else {
            lappend sinks $pin
        }
    }
    set flops {}
    set flop_pins {}
    set srams {}
    set missing {}
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || ![string is double $arrival]} {
            lappend missing [get_full_name $pin]
            continue
        }
        set macro [get_property [get_cells -of_objects $pin] ref_name]
        if {[dict exists $latency $macro]} {
            lappend srams [list [get_full_name $pin] $macro $arrival [dict get $latency $macro]]
        } else {
            lappend flops $arrival
            lappend flop_pins [list [get_full_name $pin] $arrival]
        }
    }
    if {[llength $flops] == 0} {
        error "no flop clock pin on core_clk"
    }

    # REFERENCE
    # Arrivals count from the clock's source, the CLK pad's input. Where that port feeds one cell
    # (the pad), the cell's output is shown too, so the pad's share of the insertion can be read.
    set source [lindex [get_property [get_clocks core_clk] sources] 0]
    set source_name [get_full_name $source]
    set references [list [list $source_name "" 0.0]]
    # A top port's net carries the port's name.
    if {[get_ports -quiet $source_name] ne ""} {
        set source_net [get_nets -quiet $source_name]
    } else {
        set source_net [get_nets -quiet -of_objects $source]
    }
    set loads [get_pins -quiet -of_objects $source_net -filter "direction == input"]
    if {[llength $loads] == 1} {
        set cell [get_cells -of_objects [lindex $loads 0]]
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            set arrival [get_property $pin arrival_max_rise]
            if {[string is double -strict $arrival]} {
                lappend references [list [get_full_name $pin] [get_property $cell ref_name] $arrival]
            }
        }
    }

    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set counted $flops
    foreach sram $srams {
        lassign $sram name macro arrival sram_latency
        lappend counted [expr {$arrival + $sram_latency}]
    }
    set insertion [tcl::mathfunc::max {*}$flops {*}[lmap sram $srams {lindex $sram 2}]]
    set skew [expr {[tcl::mathfunc::max {*}$counted] - [tcl::mathfunc::min {*}$counted]}]

    # TABLE
    # The report is read by people, and the CSV beside it by the hand-off's SRAM clock table.
    set flop_min [tcl::mathfunc::min {*}$flops]
    set flop_max [tcl::mathfunc::max {*}$flops]
    set lines [list \
        [format "corner %s: %d flops, %d SRAMs" $::corner [llength $flops] [llength $srams]] \
        [format "flop arrival: min %.3f, mean %.3f, max %.3f ns" $flop_min $mean $flop_max]]
    foreach reference $references {
        lassign $reference name cell arrival
        lappend lines [format "reference %s%s: %.3f ns" $name [expr {$cell eq "" ? "" : " ($cell)"}] $arrival]
    }
    # SINKS BY LEVEL
    # Flops behind the partition's clock pin and the top's own, and the sinks at each end of the
    # counted spread, so that the cause of the skew can be read.
    foreach {label pattern} {top {^[^/]*/[^/]*$} partition {/.*/}} {
        set group [lmap entry $flop_pins {expr {[regexp $pattern [lindex $entry 0]] ? [lindex $entry 1] : [continue]}}]
        if {[llength $group] > 0} {
            lappend lines [format "%s flops: %d, min %.3f, mean %.3f, max %.3f ns" $label [llength $group] \
                [tcl::mathfunc::min {*}$group] [expr {[tcl::mathop::+ {*}$group] / [llength $group]}] \
                [tcl::mathfunc::max {*}$group]]
        }
    }
    set ends [lsort -real -index 1 [concat $flop_pins [lmap sram $srams {list [lindex $sram 0] \
        [expr {[lindex $sram 2] + [lindex $sram 3]}]}]]]
    lappend lines "earliest: [join [lmap entry [lrange $ends 0 4] {format {%s %.3f} {*}$entry}] {, }]"
    lappend lines "latest: [join [lmap entry [lreverse [lrange $ends end-4 end]] {format {%s %.3f} {*}$entry}] {, }]"
    lappend lines "" [format "%-40s %-34s %8s %7s %8s %8s" "SRAM clock pin" "macro" "arrival" "L" "counted" "vs mean"]
    set rows [list [list corner kind name macro arrival_ns latency_ns counted_ns vs_mean_ns limit_ns verdict]]
    foreach sram [lsort -index 0 $srams] {
        lassign $sram name macro arrival sram_latency
        set total [expr {$arrival + $sram_latency}]
        lappend lines [format "%-40s %-34s %8.3f %7.3f %8.3f %+8.3f" $name $macro $arrival $sram_latency \
            $total [expr {$total - $mean}]]
        lappend rows [list $::corner sram $name $macro [format %.3f $arrival] [format %.3f $sram_latency] \
            [format %.3f $total] [format %+.3f [expr {$total - $mean}]] "" ""]
    }
    foreach {label value} [list minimum $flop_min mean $mean maximum $flop_max] {
        lappend rows [list $::corner flop $label "" [format %.3f $value] "" [format %.3f $value] \
            [format %+.3f [expr {$value - $mean}]] "" ""]
    }
    foreach reference $references {
        lassign $reference name cell arrival
        lappend rows [list $::corner reference $name $cell [format %.3f $arrival] "" "" "" "" ""]
    }

    set passed 1
    set verdicts {}
    foreach {label value limit} [list insertion $insertion $::env(CHECK_INSERTION) skew $skew $::env(CHECK_SKEW)] {
        set ok [expr {$value <= $limit}]
        lappend verdicts [format "%s clock %s %s: %.3f ns, limit %.3f ns" [expr {$ok ? "PASS" : "FAIL"}] $label \
            $::corner $value $limit]
        lappend rows [list $::corner target $label "" "" "" [format %.3f $value] "" [format %.3f $limit] \
            [expr {$ok ? "PASS" : "FAIL"}]]
        set passed [expr {$passed && $ok}]
    }

    set report [open $::env(CHECK_REPORT) w]
    puts $report [join $lines \n]
    close $report
    set table [open [file rootname $::env(CHECK_REPORT)].csv w]
    foreach row $rows {
        puts $table [join $row ,]
    }
    close $table
    puts [join $lines \n]
    puts [join $verdicts \n]

    # Every SRAM must have its row, so one whose clock pin is not on core_clk alone fails here.
    set instances 0
    foreach macro [dict keys $latency] {
        incr instances [llength [get_cells -quiet -hierarchical -filter "ref_name == $macro" *]]
    }
    set ok [expr {$instances == [llength $srams]}]
    puts "[expr {$ok ? "PASS" : "FAIL"}] clock SRAMs $::corner: [llength $srams] SRAM clock pins on core_clk,\
        $instances SRAMs in the design"
    set passed [expr {$passed && $ok}]
    set ok [expr {[llength $missing] == 0 && [llength $mixed] == 0}]
    puts "[expr {$ok ? "PASS" : "FAIL"}] clock sinks $::corner: [llength $sinks] clock pins,\
        [llength $missing] without an arrival, [llength $mixed] also on another clock,\
        $other_clocks on other clocks left out[expr {$ok ? "" : " ([lrange [concat $missing $mixed] 0 2])"}]"
    set annotated [report_annotation]
    return [expr {$passed && $ok && $annotated}]
}

if {[catch {
    source checks/flat_design.tcl
    source flow/gayal/sram_latency.tcl
    clock_targets
} result]} {
    puts "FAIL clock targets: $result"
    exit 2
}
if {!$result} {
    puts "clock targets $::corner: FAIL"
    exit 1
}
puts "clock targets $::corner: PASS"
exit 0
