read_physical
read_libraries
read_verilog [stage_file synth v]
link_design $design
read_constraints $::env(SDC_FILE)

# AREA
lassign [site_size CoreSite] site_width row_height
set cell_area 0.0
set sram_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    lassign [master_size $inst] width height
    if {[[$inst getMaster] isBlock]} {
        set sram_area [expr {$sram_area + $width * $height}]
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}

# OUTLINE
set replicas [instances_of $replica_pattern]
set histories [instances_of $history_pattern]
lassign [master_size [lindex $replicas 0]] replica_width sram_height
lassign [master_size [lindex $histories 0]] history_width
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
make_cell_tracks
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
if {$replica_width + $sram_gap + $history_width + 2 * $side_channel > $core_width} {
    error "the SRAM rows and their channels do not fit in a core $core_width um wide"
}
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2, SRAMs %.0f um2, utilization %.1f%%" \
    $core_width $core_height $cell_area $sram_area [expr {100 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]

# SRAM ROWS
# Each row is a replica SRAM and a history SRAM. From north to south the rows face the north band,
# the lane band, the lane band and the south band. Rows 0 and 1, and rows 2 and 3, stand back to back.
set free_height [expr {$core_height - 4 * $sram_height}]
set south_band [snap_up [expr {[dict get $band_share south] * $free_height}] $row_height]
set north_band [snap_up [expr {[dict get $band_share north] * $free_height}] $row_height]
set row_bottom [list \
    [expr {$core_y1 - $north_band - $sram_height}] \
    [expr {$core_y1 - $north_band - 2 * $sram_height}] \
    [expr {$core_y0 + $south_band + $sram_height}] \
    [expr {$core_y0 + $south_band}]]
set row_orient {MX R0 MX R0}
set replica_x [snap_down [expr {$core_x0 + $side_channel}] $site_width]
set history_x [snap_up [expr {$replica_x + $replica_width + $sram_gap}] $site_width]

foreach replica $replicas history $histories y $row_bottom orient $row_orient {
    place_macro -macro_name [$replica getName] -location [list $replica_x $y] -orientation $orient -exact
    place_macro -macro_name [$history getName] -location [list $history_x $y] -orientation $orient -exact
    $replica setPlacementStatus FIRM
    $history setPlacementStatus FIRM
}

# KEEP-OUTS
# Cells stay in the three bands. The channels beside and between the SRAMs carry wires only,
# so the placement rows across each stack of two SRAM rows are removed and a placement blockage
# marks the keep-out.
set block [ord::get_db_block]
set stacks {}
foreach pair {{0 1} {2 3}} {
    lappend stacks [lindex $row_bottom [lindex $pair 1]] [expr {[lindex $row_bottom [lindex $pair 0]] + $sram_height}]
    set top [dbu [expr {[lindex $row_bottom [lindex $pair 0]] + $sram_height + $sram_halo}]]
    set bottom [dbu [expr {[lindex $row_bottom [lindex $pair 1]] - $sram_halo}]]
    odb::dbBlockage_create $block [dbu $core_x0] $bottom [dbu $core_x1] $top
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] > $bottom && [$box yMin] < $top} {
            odb::dbRow_destroy $row
        }
    }
}

# The top reads the outline and the SRAM stacks from here, in corr's coordinates.
set outline [open [stage_file floorplan outline.tcl] w]
puts $outline "set corr_width $die_width"
puts $outline "set corr_height $die_height"
puts $outline "set corr_sram_rows {$stacks}"
puts $outline [format "set corr_cell_area %.0f" $cell_area]
puts $outline [format "set corr_sram_area %.0f" $sram_area]
close $outline

source flow/corr/pins.tcl

# SCAN FLOPS
# Flops become scan flops before the grid is built, because the swap replaces instances.
source flow/lib/scan.tcl
swap_scan_flops scan_en

save_stage
