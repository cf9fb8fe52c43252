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
