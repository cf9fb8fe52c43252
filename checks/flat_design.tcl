proc need_file {path} {
    if {![file readable $path]} {
        puts "FAIL input: $path is missing"
        exit 2
    }
    return $path
}

set corner $::env(CHECK_CORNER)
set top $::env(CHECK_TOP)

# LIBRARIES
foreach lib $::env(CHECK_LIBS) {
    read_liberty [need_file $lib]
}

# NETLISTS
foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog [need_file $netlist]
}
link_design $top

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc [need_file $::env(CHECK_SDC)]

# PARASITICS
# CHECK_SPEF holds INSTANCE=FILE pairs. The top's file goes under the top's own name, and each
# partition's below its instance.
foreach pair $::env(CHECK_SPEF) {
    lassign [split $pair =] instance spef
    if {$instance eq $top} {
        read_spef [need_file $spef]
    } else {
        read_spef -path $instance [need_file $spef]
    }
}

# ANNOTATION
source checks/parasitics.tcl

proc report_annotation {} {
    if {$::env(CHECK_SPEF) eq ""} {
        return 1
    }
    lassign [parasitic_gaps] drivers gaps
    set ok [expr {[llength $gaps] == 0}]
    puts "[expr {$ok ? "PASS" : "FAIL"}] parasitics $::corner: $drivers drivers without parasitics,\
        [llength $gaps] of them with loads[expr {$ok ? "" : " ([lrange $gaps 0 2])"}]"
    return $ok
}
