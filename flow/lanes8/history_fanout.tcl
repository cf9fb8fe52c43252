# HISTORY WORD FAN-OUT
# Each copy of the history word register feeds one pair of lanes. This reads the routed correlator
# at the slow corner and reports, for each copy, its loads, the worst slew and load on its nets and
# the worst setup path that starts there.
read_liberty $::env(SC_LIB)
foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design corr
read_spef $::env(SPEF)
read_sdc $::env(SDC)

set groups {}
foreach pin [get_pins -hierarchical history_word*/Q] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![regexp {history_word\[(\d+)\]\[(\d+)\]} $name -> group bit]} {
        error "history word register $name has no copy and bit index"
    }
    dict lappend groups $group $pin
}
if {[dict size $groups] == 0} {
    error "no history word register in the netlist"
}
foreach group [lsort -integer [dict keys $groups]] {
    set loads 0
    set worst_slew 0.0
    set worst_cap 0.0
    set nets 0
    foreach pin [dict get $groups $group] {
        set net [get_nets -of_objects $pin]
        incr nets
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            incr loads
            foreach edge {rise fall} {
                set slew [get_property $load slew_max_$edge]
                if {$slew > $worst_slew} {
                    set worst_slew $slew
                }
            }
        }
        set cap [$net capacitance [sta::cmd_scene] max]
        if {$cap > $worst_cap} {
            set worst_cap $cap
            set worst_net [get_full_name $net]
        }
    }
    set path [find_timing_paths -from [dict get $groups $group] -path_delay max -group_path_count 1]
    puts [format "history copy %d: %d registers, %d loads, worst slew %.3f ns, worst net %.1f fF (%s), worst setup slack %.3f ns" \
        $group $nets $loads $worst_slew [expr {$worst_cap * 1e15}] $worst_net [get_property $path slack]]
}
