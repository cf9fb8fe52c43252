proc view {args} {
    puts "VIEW [join $args]"
}

# Bus names are left out where their bits are listed.
proc bits_only {names} {
    set buses {}
    foreach name $names {
        if {[regexp {^(.*)\[[0-9]+\]$} $name -> bus]} {
            lappend buses $bus
        }
    }
    set kept {}
    foreach name $names {
        if {$name ni $buses} {
            lappend kept $name
        }
    }
    return $kept
}

# LEF
proc read_lef_view {} {
    read_lef $::env(HANDOFF_TECH_LEF)
    read_lef $::env(HANDOFF_FILE)
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set units [[$lib getTech] getDbUnitsPerMicron]
            view macro [$master getName] [$master getType] [expr {double([$master getWidth]) / $units}] \
                [expr {double([$master getHeight]) / $units}]
            foreach term [$master getMTerms] {
                view pin [$master getName] [$term getName] [string tolower [$term getIoType]] \
                    [string tolower [$term getSigType]]
            }
        }
    }
}

# LIBERTY
proc read_liberty_view {} {
    read_liberty $::env(HANDOFF_FILE)
    foreach lib [get_libs *] {
        foreach cell [get_lib_cells [get_name $lib]/*] {
            view cell [get_name $lib] [get_name $cell]
            set directions [dict create]
            foreach pin [get_lib_pins [get_full_name $cell]/*] {
                dict set directions [get_name $pin] [get_property $pin direction]
            }
            foreach name [bits_only [dict keys $directions]] {
                view pin [get_name $cell] $name [dict get $directions $name] signal
            }
        }
    }
}

# NETLIST, PARASITICS AND CONSTRAINTS
proc read_netlist_view {} {
    foreach lib $::env(HANDOFF_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(HANDOFF_FILE)
    link_design $::env(HANDOFF_TOP)

    set directions [dict create]
    foreach port [get_ports *] {
        dict set directions [get_full_name $port] [get_property $port direction]
    }
    foreach name [bits_only [dict keys $directions]] {
        view port $name [dict get $directions $name]
    }
    view nets [llength [get_nets *]]
    foreach macro $::env(HANDOFF_MACROS) {
        view instances $macro [llength [get_cells -quiet -hierarchical -filter "ref_name == $macro" *]]
    }

    if {$::env(HANDOFF_SPEF) ne ""} {
        read_spef $::env(HANDOFF_SPEF)
        source checks/parasitics.tcl
        lassign [parasitic_gaps] drivers gaps
        view annotation $drivers [llength $gaps] [lrange $gaps 0 2]
    }

    if {$::env(HANDOFF_SDC) ne ""} {
        set ::clock_tree_built 1
        read_sdc $::env(HANDOFF_SDC)
        view clocks [lmap clock [all_clocks] {get_name $clock}]
    }
}

# HANDOFF_READ names the reader: lef in openroad, liberty or netlist in sta.
if {[catch {read_$::env(HANDOFF_READ)_view} result]} {
    view error $result
    exit 1
}
view done
exit 0
