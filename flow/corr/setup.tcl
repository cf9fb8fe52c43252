# FLOORPLAN
set die_width 1300.80               ;# 2710 sites, the outline of corr in the top's plan
set die_height 1001.70              ;# 265 rows
set core_margin_x 4.80              ;# die edge to core, ten sites
set core_margin_y 3.78              ;# die edge to core, one row
set side_channel 25.0               ;# row ends to core edge, for wires around the rows
set sram_gap 40.0                   ;# replica to history in a row, a vertical channel through the rows
set sram_halo 10.0                  ;# cell keep-out around every SRAM
set band_share {north 0.12 lane 0.76 south 0.12}
set utilization_range {0.55 0.75}   ;# cells and SRAMs over the core, after placement
set replica_pattern RM_IHPSG13_1P_256x64*
set history_pattern RM_IHPSG13_1P_256x32*

# PINS
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set clock_pin_offset 20.0           ;# from the southwest corner along the south edge
set north_split 400.0               ;# samples west of it, control and results east of it
set north_end 1100.0                ;# no pins under the top's filter SRAM

# ROUTING
set signal_layers Metal2-Metal5
set clock_layers Metal4-Metal5

# POWER GRID
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 50.4
set top_strap_offset 12.6
set sram_strap_width 2.0
set sram_strap_pitch 15.0
set sram_strap_offset 4.0

# PLACEMENT
set place_density 0.70
set scan_chains 3
set scan_stripe 15.12               ;# chain stripe height, four rows
set scan_balance 0.10               ;# longest chain over the shortest, less one
set scan_not_last {*u_reset_sync*stage1*}

# CLOCK TREE
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_buffer_distance 150.0
set clock_max_skew 0.15
set sram_latency {
    slow {RM_IHPSG13_1P_256x32* 0.905 RM_IHPSG13_1P_256x64* 1.044}
    fast {RM_IHPSG13_1P_256x32* 0.344 RM_IHPSG13_1P_256x64* 0.397}
}                                   ;# L: A_DIN hold at the tree's clock slew
set sram_clock_lead [dict get $sram_latency slow]
set clock_tap_buffer sg13g2_buf_16
set clock_tap_stage_delay 0.15      ;# one branch buffer and its wire, to rank the tree nets
set clock_tap_spacing 400.0         ;# um between the buffers of an SRAM clock branch
set sram_clock_tolerance 0.05       ;# ns that an SRAM's counted arrival may lie ahead of the mean
set sram_clock_trim_buffer sg13g2_buf_2
set sram_clock_trim_step 0.09       ;# ns of one trim buffer beside an SRAM clock pin, slow corner

# TIMING REPAIR
set electrical_margin 20            ;# percent of slew and load limits kept for routed wires
set setup_margin 0.05
set hold_margin 0.10                ;# SRAM inputs need it at the fast corner

# GLOBAL ROUTE
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# FILL AND VIEWS
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set top_metal_keepout 5.0           ;# TopMetal2 keep-out beyond each SRAM stack
