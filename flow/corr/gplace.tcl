open_stage pdn
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
# A placement without pins gives the chains their order and lets the pins follow their cells.
global_placement -skip_io -density $place_density

# SCAN CHAINS
source flow/lib/scan.tcl
stitch_scan_chains $scan_chains $scan_stripe {} {} $scan_not_last

# PINS AND PORT BUFFERS
# Every port gets its own buffer, so that the parent level sees one known load and driver.
source flow/corr/pins.tcl
buffer_ports

# TIMED PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_margin

report_timing_summary
save_stage -def -verilog
