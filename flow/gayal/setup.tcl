# FLOORPLAN
set core_side 1723.68               ;# frozen with the RTL, 53% of cells and SRAMs after synthesis
set die_side 2409.12                ;# core and two margins
set margin_x 342.72                 ;# die edge to core, a multiple of the site width
set margin_y 343.98                 ;# die edge to core, a multiple of the row height
set corr_origin {40.32 41.58}       ;# core coordinates, 40 um channels south and west
set corr_level corr                 ;# build folder of the correlator that the top holds
set transmit_band 30.24             ;# cell band between the attitude SRAMs and the north core edge
set attitude_channel 60.0           ;# between the attitude SRAMs, in line with the transmit pads
set sequencer_band 128.52           ;# between the attitude SRAMs and the filter SRAM
set macro_halo 10.0
set attitude_a_pattern *u_ram_a*
set attitude_b_pattern *u_ram_b*
set filter_pattern *u_filter_ram*
set corr_pattern u_corr
set transmit_pad_registers {u_host_tx.tx_data* u_host_tx.tx_valid* u_clock_reset.tx_clk*}

# PADS
set sealring_offset 70.0
set bondpad_size 70.0
set bondpad_master bondpad_70x70
set bondpad_shift 5.0               ;# along the pad, centres the 70 um bond pad on the 80 um cell

# POWER GRID
set ring_width 8.0
set ring_spacing 2.0
set ring_offset 2.0
set rail_width 0.44
set strap_width 5.0
set strap_pitch 30.0                ;# a pair every 30 um keeps the Metal1 rails' own drop small
set strap_offset 10.0
set sram_strap_width 4.0
set sram_strap_pitch 20.0
set sram_strap_offset 4.0
set topmetal_keep_out 5.0           ;# around SRAMs on TopMetal2 and around corr on TopMetal1

# ROUTING
set signal_layers Metal2-Metal5
set clock_layers Metal4-Metal5

# PLACEMENT
set place_density 0.55
set scan_chains 3
set scan_stripe 15.12                ;# chain stripe height, four rows
set reset_least 64                  ;# reset pins beyond which a net gets its own buffer tree
set reset_fanout 8
set reset_leaf_buffer sg13g2_buf_4
set reset_branch_buffer sg13g2_buf_8

# CLOCK TREE
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_buffer_distance 150.0
set clock_max_skew 0.15
set clock_pad_pattern u_pad_clk
set clock_trunk_buffer sg13g2_buf_16
set clock_trunk_spacing 300.0       ;# um between trunk buffers, also between taps
set clock_tap_reach 150.0           ;# the last tap of an arm stands this far inside the core edge
set clock_spine_band 80.0           ;# least height of a clear band of the north arm to get a spine
set clock_balance_buffer sg13g2_buf_4
set clock_balance_step 0.12         ;# ns of one balance buffer at the slow corner
set corr_balance_latency mean       ;# corr's registers in the balance: mean of its own tree, or liberty
set chain_step_delay sg13g2_dlygate4sd3_1
set sram_latency {
    slow {RM_IHPSG13_1P_256x32* 0.905 RM_IHPSG13_1P_256x48* 1.076}
    fast {RM_IHPSG13_1P_256x32* 0.344 RM_IHPSG13_1P_256x48* 0.407}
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
set antenna_diode sg13g2_antennanp
set antenna_margin 30               ;# percent below the antenna ratios kept by repair
set trunk_rule {Metal4:Metal5 *2}   ;# width and spacing of the trunk nets, times the layer's own

# FILL AND VIEWS
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
