# FLOORPLAN
set utilization 0.53                ;# cells after synthesis and all eleven SRAMs over the core
set core_step 30.24                 ;# the least multiple of both the site width and the row height
set margin_x 342.72                 ;# die edge to core, a multiple of the site width
set margin_y 343.98                 ;# die edge to core, a multiple of the row height
set corr_origin {40.32 41.58}       ;# core coordinates, 40 um channels south and west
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
set strap_width 10.0
set strap_pitch 60.0
set strap_offset 20.0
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
