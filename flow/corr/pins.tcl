lassign [die_box] die_x0 die_y0 die_x1 die_y1
set die_middle_y [expr {($die_y0 + $die_y1) / 2}]

# CLOCK
# The clock comes in at the southwest corner, where the trunk from the CLK pad arrives.
place_pin -pin_name clk -layer $pin_layer_vertical \
    -location [list [expr {$die_x0 + $core_margin_x + $clock_pin_offset}] $die_y0] -force_to_die_boundary

# EDGES
# Scan inputs come from the south pads and replica words from the receive logic east of corr.
# The rest face the arm north of corr, west of the filter SRAM that stands over its northeast corner.
set south_start [expr {$die_x0 + $core_margin_x + $clock_pin_offset + 10.0}]
set_io_pin_constraint -pin_names [port_names scan_in*] -region bottom:$south_start-[expr {$south_start + 100.0}]
set_io_pin_constraint -pin_names [port_names rpl_*] -region right:$die_middle_y-$die_y1
set_io_pin_constraint -pin_names [port_names smp_*] -region top:$die_x0-$north_split
set_io_pin_constraint -pin_names [port_names rst_n test_mode scan_en ctl_* res_* scan_out*] \
    -region top:$north_split-$north_end

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
