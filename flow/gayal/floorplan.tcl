read_physical
read_libraries
read_verilog [stage_file synth v]
link_design $design
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]

# CORE SIZE
# The core and die are fixed numbers, so that a later netlist moves no pad or macro. The contents
# are only reported, with the correlator counted by its contents rather than its outline.
proc content_area {} {
    set cells 0.0
    set srams 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        lassign [master_size $inst] width height
        if {[string match RM_IHPSG13_* [$master getName]]} {
            set srams [expr {$srams + $width * $height}]
        } elseif {[$master isCore]} {
            set cells [expr {$cells + $width * $height}]
        }
    }
    return [list $cells $srams]
}
source [file join [file dirname $results] $corr_level floorplan corr.outline.tcl]
foreach name {corr_cell_area corr_sram_area} {
    if {![info exists $name]} {
        error "the correlator's outline file gives no $name"
    }
}
lassign [content_area] cell_area sram_area
set content [expr {$cell_area + $sram_area + $corr_cell_area + $corr_sram_area}]
puts [format "floorplan: top cells %.0f um2, top SRAMs %.0f um2, corr cells %.0f um2, corr SRAMs %.0f um2" \
    $cell_area $sram_area $corr_cell_area $corr_sram_area]
puts [format "floorplan: core %.2f um square, start utilization %.1f%%" \
    $core_side [expr {100.0 * $content / ($core_side * $core_side)}]]

# DIE AND CORE
if {abs($die_side - $core_side - 2 * $margin_x) > 0.001} {
    error "die side $die_side is not the core side $core_side and two margins of $margin_x"
}
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_side}] [expr {$margin_y + $core_side}]]
make_cell_tracks
lassign [site_size CoreSite] site_width row_height

# PAD RING
source flow/gayal/pads.tcl

# MACROS
# Positions are given in core coordinates and snap to the site grid across and the row grid upward.
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc place_in_core {inst x y orient} {
    set x [expr {$::margin_x + [snap_down $x $::site_width]}]
    set y [expr {$::margin_y + [snap_down $y $::row_height]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

proc core_x {inst} {
    return [expr {[microns [[$inst getBBox] xMin]] - $::margin_x}]
}

# Correlator in the south-west, its clock port by the CLK pad corner.
set corr [find_macro $corr_pattern]
lassign [master_size $corr] corr_width corr_height
place_in_core $corr {*}$corr_origin R0

# The attitude pair stands under the transmit band, pins down into the sequencer band, with the
# channel between the two in line with the transmit pads.
set attitude_a [find_macro $attitude_a_pattern]
set attitude_b [find_macro $attitude_b_pattern]
lassign [master_size $attitude_a] attitude_width sram_height
set tier_y [snap_down [expr {$core_side - $transmit_band - $sram_height}] $row_height]
place_in_core $attitude_a [expr {$core_side / 2 - $attitude_channel / 2 - $attitude_width}] $tier_y R0
place_in_core $attitude_b [expr {$core_side / 2 + $attitude_channel / 2}] $tier_y R0

# The filter SRAM is mirrored so that its pins face the same band. Its east edge lines up with the
# correlator's, so the east arm runs straight up into the sequencer band.
set filter [find_macro $filter_pattern]
lassign [master_size $filter] filter_width
set filter_x [expr {[core_x $corr] + $corr_width - $filter_width}]
place_in_core $filter $filter_x [expr {$tier_y - $sequencer_band - $sram_height}] MX

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
        error "macro [$inst getName] has no place in the floorplan"
    }
}

# ROWS AND CHANNELS
# The channels south and west of the correlator carry the clock trunk and the south pad nets, so no
# cell is placed there but the trunk's own buffers, which are placed by hand.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width [expr {2 * $macro_halo}]
set corr_box [$corr getBBox]
set core [$block getCoreArea]
odb::dbBlockage_create $block [$core xMin] [$core yMin] [$corr_box xMax] [$corr_box yMin]
odb::dbBlockage_create $block [$core xMin] [$core yMin] [$corr_box xMin] [$corr_box yMax]

# SCAN FLOPS
# Flops become scan flops before the grid is built, because the swap replaces instances.
source flow/lib/scan.tcl
swap_scan_flops [[[[$block findInst u_pad_scan_en] findITerm p2c] getNet] getName]

# REGIONS
# Left alone, the placer draws the transmit port's pad registers into the east arm, next to the logic
# that feeds them, 1.5 mm from their pads. They are held in the band under the north edge, over the
# span of the transmit pads, which other cells may share. The scan swap replaces the flops, so the
# region is filled after it.
set span {}
foreach inst [$block getInsts] {
    if {[string match u_pad_tx_* [$inst getName]]} {
        lappend span [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
}
set span [lsort -integer $span]
set region [odb::dbRegion_create $block transmit_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [lindex $span 0] [dbu [expr {$margin_y + $tier_y + $sram_height}]] \
    [lindex $span end] [dbu [expr {$margin_y + $core_side}]]
set group [odb::dbGroup_create $region transmit_region]
foreach inst [$block getInsts] {
    foreach pattern $transmit_pad_registers {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
        }
    }
}
if {[llength [$group getInsts]] != 10} {
    error "expected the ten pad registers of the transmit port, found [llength [$group getInsts]]"
}

save_stage -def
