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
# Drivers that have loads but no parasitics, which a SPEF of another layout or a wrong -path
# leaves behind. A pad's pin to its bond pad, an unused output and a dangling buffer have no
# wire, so a driver counts only with a load other than a pad pin.
proc parasitic_gaps {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set gaps {}
    set drivers 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        incr drivers
        # A port's net carries the port's name.
        set pin [get_pins -quiet $name]
        set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
        if {$net eq ""} {
            lappend gaps "$name (no net found)"
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[get_property $load lib_pin_name] ne "pad"} {
                lappend gaps $name
                break
            }
        }
    }
    return [list $drivers $gaps]
}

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
