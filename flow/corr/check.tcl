open_stage gplace
source flow/lib/scan.tcl
source flow/lib/checks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [die_box] die_x0 die_y0 die_x1 die_y1

# TIMING CONSTRAINTS
check_constraints

# FLOORPLAN
check_macro_legality {R0 MX}
check_macro_rows [list $replica_pattern $history_pattern] {MX R0 MX R0}
check_keepouts $sram_halo
check_utilization {*}$utilization_range
check_layers $signal_layers TopMetal1

# PINS
set clock_x [expr {$core_margin_x + $clock_pin_offset}]
check_pin_side clock clk bottom [expr {$clock_x - 2.0}] [expr {$clock_x + 2.0}]
check_pin_side scan_in scan_in* bottom $die_x0 [expr {$clock_x + 120.0}]
check_pin_side replica rpl_* right [expr {($die_y0 + $die_y1) / 2}] $die_y1
check_pin_side samples smp_* top $die_x0 $north_split
check_pin_side control {rst_n test_mode scan_en ctl_* res_* scan_out*} top $north_split $north_end

# SUPPLY
check_supplies {VDD VSS} 0

# SCAN
check_scan_chains $scan_chains $scan_balance

finish_checks
