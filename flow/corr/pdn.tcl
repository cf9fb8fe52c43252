open_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# CELL GRID
# Metal1 rails join the TopMetal1 straps, which are the block's supply pins.
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM supply pins run upright on Metal4, so Metal5 straps cross them and meet TopMetal1.
set sram_masters {}
foreach inst [concat [instances_of $replica_pattern] [instances_of $history_pattern]] {
    lappend sram_masters [[$inst getMaster] getName]
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -halo $sram_halo
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [report_file $net.grid.rpt]
}

save_stage -def
