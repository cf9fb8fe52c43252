proc slack_line {kind corner mode} {
    set worst [expr {$kind eq "setup" ? [worst_slack -max] : [worst_slack -min]}]
    set total [expr {$kind eq "setup" ? [total_negative_slack -max] : [total_negative_slack -min]}]
    if {$worst eq "" || ![string is double $worst]} {
        puts "FAIL flat $kind $mode $corner: no constrained path"
        return 0
    }
    set ok [expr {$worst >= 0.0}]
    puts [format "%s flat %s %s %s: worst slack %.3f ns, total negative %.3f ns" \
        [expr {$ok ? "PASS" : "FAIL"}] $kind $mode $corner $worst $total]
    return $ok
}

proc flat_timing {} {
    set mode $::env(CHECK_MODE)
    set report $::env(CHECK_REPORT)
    report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $report
    report_checks -path_delay min -group_path_count 5 >> $report
    set setup [slack_line setup $::corner $mode]
    set hold [slack_line hold $::corner $mode]
    set annotated [report_annotation]
    return [expr {$setup && $hold && $annotated}]
}

if {[catch {
    source checks/flat_design.tcl
    flat_timing
} result]} {
    puts "FAIL flat timing: $result"
    exit 2
}
set verdict [expr {$result ? "PASS" : "FAIL"}]
puts "flat timing $::env(CHECK_MODE) $::corner: $verdict"
exit [expr {$result ? 0 : 1}]
