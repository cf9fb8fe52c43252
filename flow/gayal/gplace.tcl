open_stage pdn
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
# Chain k leaves the correlator on scan_out[k], runs through the top's flops and ends at the
# scan_out[k] pad. A chain that ended on a synchronizer's first stage would have that stage drive
# the pad too, so a level's settings may name such stages in scan_not_last.
source flow/lib/scan.tcl
if {![info exists scan_not_last]} {
    set scan_not_last {}
}
if {![info exists scan_ends_from_all]} {
    set scan_ends_from_all 0
}
set corr [$block findInst $corr_pattern]
set starts {}
set ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend starts [[[$corr findITerm "scan_out\[$chain\]"] getNet] getName]
    lappend ends u_pad_scan_out$chain/c2p
}
stitch_scan_chains $scan_chains $scan_stripe $starts $ends $scan_not_last $scan_ends_from_all

# RESET TREES
source flow/lib/fanout.tcl
set index 0
foreach net [reset_roots $reset_least] {
    build_buffer_tree $net $reset_leaf_buffer $reset_branch_buffer $reset_fanout reset_tree_$index
    incr index
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

report_timing_summary
save_stage -def -verilog
