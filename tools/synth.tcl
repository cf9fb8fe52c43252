set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(NUM_CORES)

# LIBRARIES
# The standard cells come first because the first library sets the units.
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
set_dont_use -quiet $::env(SYNTH_DONT_USE)
read_lef -tech $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

# DESIGN
read_rtl -top $top {*}$::env(SYNTH_FILES)
set_reset_inputs rst_n
if {$::env(SYNTH_KEEP) ne ""} {
    set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}

# Registers keep their names and polarity so that the sign-off RTL check and the equivalence
# check can pair them. Constant and duplicate registers stay for the same reason.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The layout estimate aims at 86% of the period: placement, the tree and scan cost the rest.
set_layout_estimate -figures {aim 0.86}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# BUILD
synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/$top.v
