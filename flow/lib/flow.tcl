# SETTINGS FROM MAKE
set design $::env(DESIGN_NAME)
set stage $::env(FLOW_STAGE)
set results $::env(RESULTS_DIR)
file mkdir $results/$stage
set_thread_count $::env(NUM_CORES)

proc stage_file {stage extension} {
    return "$::results/$stage/$::design.$extension"
}

proc report_file {name} {
    return "$::results/$::stage/$name"
}

# VIEWS
proc read_libraries {} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
}

proc read_physical {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
}

# CONSTRAINTS
# Each pattern of a query is tried alone while the SDC is read, so that a name that matches
# nothing stops the stage even where other names of the same list match.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc strict_query {query args} {
    set options {}
    set patterns {}
    set quiet 0
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word eq "-quiet"} {
            set quiet 1
        } elseif {$word in {-hierarchical -nocase -regexp}} {
            lappend options $word
        } elseif {[string match -* $word]} {
            lappend options $word [lindex $args [incr i]]
        } else {
            lappend patterns {*}$word
        }
    }
    if {!$quiet} {
        foreach pattern $patterns {
            if {[llength [::strict::$query -quiet {*}$options $pattern]] == 0} {
                lappend ::unmatched "$query $pattern"
            }
        }
    }
    return [::strict::$query {*}$args]
}

proc read_constraints {sdc} {
    # scan_en stays free in the flow, so that repair sees the shift paths too
    set ::flow_scan_free 1
    namespace eval ::strict {}
    foreach query $::queries {
        rename ::$query ::strict::$query
        proc ::$query {args} "strict_query $query {*}\$args"
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query $::queries {
        rename ::$query {}
        rename ::strict::$query ::$query
    }
    if {$failed} {
        error $message
    }
    if {[llength $::unmatched]} {
        error "constraints match nothing: [join $::unmatched {, }]"
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

# STAGES
proc open_stage {previous} {
    read_libraries
    read_db [stage_file $previous odb]
    read_constraints $::env(SDC_FILE)
}

proc save_stage {args} {
    write_db [stage_file $::stage odb]
    if {"-def" in $args} {
        write_def [stage_file $::stage def]
    }
    if {"-verilog" in $args} {
        write_verilog [stage_file $::stage v]
    }
}

# REPORTS
proc report_timing_summary {} {
    set name [report_file timing.rpt]
    report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} > $name
    report_checks -path_delay min -scenes fast -group_path_count 10 >> $name
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $name
    report_design_area
    report_worst_slack -max
    report_wns -max
    report_tns -max
    report_worst_slack -min
}

# QUERIES
proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Instances whose master matches the pattern, in the order of their names.
proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    return $master
}

proc master_size {inst} {
    set master [$inst getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    return [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {microns $value}]
}

proc site_size {name} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $name]
        if {$site ne "NULL"} {
            return [list [microns [$site getWidth]] [microns [$site getHeight]]]
        }
    }
    error "no site $name"
}

proc die_box {} {
    set die [[ord::get_db_block] getDieArea]
    return [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {microns $value}]
}

proc port_names {args} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $args {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# Routing tracks on the cells' own grid: 0.48 um across the sites and 0.42 um along the rows.
proc make_cell_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Area of the cells whose masters or names match, against all standard cells without fill, pads
# and blocks.
proc report_cell_share {label patterns} {
    set share 0.0
    set total 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [string match *fill* [$master getName]]} {
            continue
        }
        lassign [master_size $inst] width height
        set total [expr {$total + $width * $height}]
        foreach pattern $patterns {
            if {[string match $pattern [$master getName]] || [string match $pattern [$inst getName]]} {
                set share [expr {$share + $width * $height}]
                incr count
                break
            }
        }
    }
    puts [format "%s: %d cells, %.0f um2, %.1f%% of %.0f um2 of cells" $label $count $share [expr {100 * $share / $total}] $total]
}
