open_stage floorplan
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# SUPPLY NETS
# The SRAM array supply joins the periphery supply. Pads were connected in the floorplan.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOPMETAL2 KEEP-OUTS
# TopMetal2 must never lie over an SRAM. Obstructions keep the straps of the core grid off the top's
# SRAMs, and the correlator's abstract carries its own TopMetal2 obstructions over its SRAM rows.
set topmetal2 [$tech findLayer TopMetal2]
proc keep_out {layer x1 y1 x2 y2} {
    odb::dbObstruction_create [ord::get_db_block] $layer $x1 $y1 $x2 $y2
}
set keep_margin [dbu $topmetal_keep_out]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    keep_out $topmetal2 [expr {[$box xMin] - $keep_margin}] [expr {[$box yMin] - $keep_margin}] \
        [expr {[$box xMax] + $keep_margin}] [expr {[$box yMax] + $keep_margin}]
}

# The correlator's own TopMetal1 pins are its grid, so the core grid's TopMetal1 straps stop at its edge.
set topmetal1 [$tech findLayer TopMetal1]
set corr [$block findInst $corr_pattern]
set corr_box [$corr getBBox]
keep_out $topmetal1 [expr {[$corr_box xMin] - $keep_margin}] [expr {[$corr_box yMin] - $keep_margin}] \
    [expr {[$corr_box xMax] + $keep_margin}] [expr {[$corr_box yMax] + $keep_margin}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
    -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
    -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAMs bring their supply up on vertical Metal4 pins. Metal5 straps cross them and the TopMetal1
# straps of the core grid cross the Metal5 straps.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo $topmetal_keep_out -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# CORRELATOR
# The correlator brings its supply up on TopMetal1. Only vias are added here, where the TopMetal2 straps
# of the core grid cross its pins over the cell bands.
define_pdn_grid -name correlator -macro -instances [list [$corr getName]] -halo 0.0 -voltage_domains CORE
add_pdn_connect -grid correlator -layers {TopMetal1 TopMetal2}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage -def
