open_stage dplace
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/lib/clock.tcl
source flow/lib/trunk.tcl
source flow/lib/scan.tcl
set block [ord::get_db_block]

# TRUNK GEOMETRY
# The trunk runs in the middle of the channels west and south of corr, then along the middle of
# every clear band of the north arm and along the middle of the east arm, where its taps stand.
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set corr [$block findInst $corr_pattern]
set corr_box [$corr getBBox]
lassign [lmap value [list [$corr_box xMin] [$corr_box yMin] [$corr_box xMax] [$corr_box yMax]] {microns $value}] \
    corr_x0 corr_y0 corr_x1 corr_y1
set west_x [expr {($core_x0 + $corr_x0) / 2}]
set south_y [expr {($core_y0 + $corr_y0) / 2}]
set east_x [expr {($corr_x1 + $core_x1) / 2}]

# The north arm's bands run between the macros above corr, each macro with its halo.
set spans {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [microns [$box yMin]] > $corr_y1} {
        lappend spans [list [expr {[microns [$box yMin]] - $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
    }
}
set north_rows {}
set reached [expr {$corr_y1 + $macro_halo}]
foreach span [lsort -real -index 0 $spans] {
    lassign $span bottom top
    if {$bottom - $reached >= $clock_spine_band} {
        lappend north_rows [expr {($bottom + $reached) / 2}]
    }
    set reached [expr {max($reached, $top)}]
}
if {$core_y1 - $reached >= $clock_spine_band} {
    lappend north_rows [expr {($core_y1 + $reached) / 2}]
}

set clock_pad [$block findInst $clock_pad_pattern]
set clock_net [[$clock_pad findITerm p2c] getNet]
lassign [[$clock_pad findITerm p2c] getAvgXY] ok pad_x
set pad_x [microns $pad_x]

# TRUNK
set corr_clock [$corr findITerm clk]
set sinks [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] && $iterm ne $corr_clock ? $iterm : [continue]}}]
set root [clock_buffer clock_trunk_root $clock_root_buffer $pad_x $south_y $clock_net]

# corr is the earliest tap: its own tree stands behind its clock port.
lassign [$corr_clock getAvgXY] ok corr_clock_x corr_clock_y
set corr_branch [clock_buffer clock_trunk_corr $clock_trunk_buffer [microns $corr_clock_x] $south_y $root]
$corr_clock disconnect
$corr_clock connect $corr_branch

set west_points [concat [points_along [list $pad_x $south_y] [list $west_x $south_y] $clock_trunk_spacing] \
    [points_along [list $west_x $south_y] [list $west_x [lindex $north_rows 0]] $clock_trunk_spacing]]
set west [trunk_run clock_trunk_west $root $west_points $clock_trunk_buffer]

# Each band of the north arm has a spine, fed from the one below by a rise in the west channel.
set arms {}
set feed [lindex $west end]
set previous_y [lindex $north_rows 0]
set index 0
foreach row_y $north_rows {
    if {$row_y != $previous_y} {
        set rise [trunk_run clock_trunk_rise$index $feed [points_along [list $west_x $previous_y] \
            [list $west_x $row_y] $clock_trunk_spacing] $clock_trunk_buffer]
        set feed [lindex $rise end]
    }
    set points [points_along [list $west_x $row_y] [list [expr {$core_x1 - $clock_tap_reach}] $row_y] \
        $clock_trunk_spacing]
    lappend arms north$index [trunk_run clock_trunk_north$index $feed $points $clock_trunk_buffer] $points
    set previous_y $row_y
    incr index
}

set south_points [points_along [list $pad_x $south_y] [list $east_x $south_y] $clock_trunk_spacing]
set south [trunk_run clock_trunk_south $root $south_points $clock_trunk_buffer]
set east_points [points_along [list $east_x $south_y] [list $east_x [expr {$corr_y1 - $clock_tap_reach / 2}]] \
    $clock_trunk_spacing]
lappend arms east [trunk_run clock_trunk_east [lindex $south end] $east_points $clock_trunk_buffer] $east_points

# TAPS
# Each trunk buffer in an arm drives a tap buffer beside it, whose net takes the nearest sinks.
set taps {}
foreach {arm nets points} $arms {
    foreach net $nets point $points {
        set tap [clock_buffer clock_tap_${arm}_[llength $taps] $clock_trunk_buffer {*}$point $net]
        lappend taps [list $tap {*}$point $net]
    }
}
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect [lindex [nearest_tap $iterm $taps] 0]
}

# CLOCK GATES
# Clock gates take their clock from a buffer of their own beside the tap, off the tap's tree, so
# that the tree builder does not pad the tap's registers to the gated ones. A clock gate is a weak
# cell, so a strong buffer beside it drives its tree.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
        foreach net [split_clock_gate $inst $taps] {
            set gate [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
            lassign [$gate getLocation] x y
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            set drive [clock_buffer clock_gate_drive_[llength $gated_nets] $clock_trunk_buffer \
                [expr {[microns $x] + 12.0}] [microns $y] $net]
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $drive
            }
            lappend gated_nets $drive
        }
    }
}
# An SRAM behind a clock gate gets a gate copy of its own, kept off the balance, so that its
# clock can still be led early.
foreach inst [instances_of RM_*] {
    set pin [$inst findITerm A_CLK]
    set root [clock_domain_root [$pin getNet]]
    set driver [lindex [lmap iterm [$root getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    if {$driver eq "" || ![string match *lgcp* [[$driver getMaster] getName]]} {
        continue
    }
    lassign [$pin getAvgXY] ok x y
    set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_[string map {. _} [$inst getName]]]
    lassign [nearest_row [expr {[microns $y] - 10.0}]] row_x row_y site_width orient
    $copy setOrient $orient
    $copy setLocation [dbu [expr {$row_x + round(([microns $x] - $row_x) / $site_width) * $site_width}]] [dbu $row_y]
    $copy setPlacementStatus PLACED
    foreach gate_pin {GATE SCE} {
        [$copy findITerm $gate_pin] connect [[$driver findITerm $gate_pin] getNet]
    }
    [$copy findITerm CLK] connect [lindex [nearest_tap $pin $taps] 0]
    set gated [odb::dbNet_create $block [$copy getName]_net]
    $gated setSigType CLOCK
    [$copy findITerm GCLK] connect $gated
    $pin disconnect
    $pin connect $gated
}

foreach tap $taps {
    lassign $tap net tap_x tap_y arm_net
    set gates [lmap iterm [$net getITerms] \
        {expr {[$iterm isInputSignal] && [string match *lgcp* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}]
    if {[llength $gates] == 0} {
        continue
    }
    set gate_tap [clock_buffer [string map {_net {}} [$net getName]]_gates $clock_trunk_buffer $tap_x \
        [expr {$tap_y + 8.0}] $arm_net]
    foreach iterm $gates {
        $iterm disconnect
        $iterm connect $gate_tap
    }
}

foreach tap $taps {
    puts [format "clock tap %s at (%.0f, %.0f): %d sinks" [[lindex $tap 0] getName] [lindex $tap 1] [lindex $tap 2] \
        [llength [[lindex $tap 0] getITerms]]]
}

# The channel blockages have kept the placed cells out. The trunk buffers now stand there, locked.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
foreach inst [$block getInsts] {
    if {[string match clock_trunk_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement

# SRAM clock pins wait on a buffer of their own while the tree is built, because the tree builder
# would pad a whole tap to an SRAM clock pin. They are led early once the tree stands.
set index 0
foreach inst [instances_of RM_*] {
    set pin [$inst findITerm A_CLK]
    lassign [$pin getAvgXY] ok x y
    set parked [clock_buffer sram_clock_parked_$index $clock_tap_buffer [microns $x] [expr {[microns $y] - 10.0}] \
        [$pin getNet]]
    $pin disconnect
    $pin connect $parked
    incr index
}

# LEAVES
# The tree builder makes the leaves under each tap, and under every clock gate and clock mux that a
# tap drives.
set tree_nets [concat [lmap tap $taps {lindex $tap 0}] $gated_nets]
foreach tap $taps {
    foreach iterm [[lindex $tap 0] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match *mux* [[$inst getMaster] getName]]} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend tree_nets [$pin getNet]
                }
            }
        }
    }
}
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -distance_between_buffers $clock_buffer_distance \
    -max_skew $clock_max_skew
report_cts

# Port budgets and the forwarded clock follow the tree. The latency that the constraints gave the
# forwarded clock before the tree is taken off, since it now follows its divider and pad.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
unset_clock_latency -source [get_clocks tx_clk]
estimate_parasitics -placement
puts [report_trunk clock_t* slow]

# BALANCE
# The registers under each tap (not behind a clock gate), behind each clock gate, and in corr (at
# the latency that corr_balance_latency names) are delayed to the latest of these groups.
source [file join [file dirname $results] $corr_level final corr.clock.tcl]
set corr_latency $corr_flop_latency(slow)
set target ""
for {set round 0} {$round < 3} {incr round} {
    set groups {}
    foreach tap $taps {
        set net [lindex $tap 0]
        set loads [lmap iterm [$net getITerms] \
            {expr {[$iterm isInputSignal] && ![string match *lgcp* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}]
        lappend groups [list $net $loads [mean_arrival [sinks_behind $net 0] slow]]
    }
    # A gated group is delayed ahead of its clock gate, which leaves the gate's enable more time.
    foreach net $gated_nets {
        set drive [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
        set gate_output [lindex [lmap iterm [$drive getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}] 0]
        set gate [lindex [lmap iterm [$gate_output getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
        set gate_clock [$gate findITerm CLK]
        lappend groups [list [$gate_clock getNet] [list $gate_clock] [mean_arrival [sinks_behind $net] slow] [$net getName]]
    }
    if {$corr_balance_latency eq "liberty"} {
        set corr_slew [get_property [get_pins [$corr getName]/clk] slew_max]
        set corr_latency [liberty_clock_latency [file join [file dirname $results] $corr_level final corr_slow.lib] \
            clk $corr_slew]
        puts [format "balance round %d: corr latency %.3f ns at a clock slew of %.3f ns (mean of its own tree %.3f ns)" \
            $round $corr_latency $corr_slew $corr_flop_latency(slow)]
    }
    lappend groups [list $corr_branch {} \
        [expr {[clock_arrival [get_pins [$corr getName]/clk] slow] + $corr_latency}]]
    if {$target eq ""} {
        set target [tcl::mathfunc::max {*}[lmap group $groups {expr {[lindex $group 2] eq "" ? [continue] : [lindex $group 2]}}]]
    }
    foreach group $groups {
        lassign $group net loads arrival label
        if {$arrival eq ""} {
            continue
        }
        if {$label eq ""} {
            set label [$net getName]
        }
        # A chain can take more than a step a buffer, so the first round goes two thirds of the way.
        set share [expr {$round == 0 ? 0.67 : 1.0}]
        set count [expr {int(floor($share * ($target - $arrival) / $clock_balance_step + 0.3))}]
        puts [format "balance round %d: %s at %.3f ns, %d buffers" $round $label $arrival $count]
        if {$count > 0} {
            delay_net $net $count $clock_balance_buffer clock_balance_${round}_$label $loads
        }
    }
    detailed_placement
    estimate_parasitics -placement
}

# SRAM CLOCK LEAD
puts [format "mean flop clock arrival before the taps: %.3f ns" [mean_flop_arrival slow]]
lead_sram_clocks slow $sram_clock_lead A_CLK $clock_tap_buffer $clock_tap_stage_delay \
    $clock_tap_spacing $clock_cluster_size
foreach inst [$block getInsts] {
    if {[string match sram_clock_parked_* [$inst getName]]} {
        set output [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
        if {[llength [$output getITerms]] == 1} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        }
    }
}
detailed_placement
estimate_parasitics -placement
trim_sram_clocks slow $sram_clock_lead A_CLK $sram_clock_trim_buffer $sram_clock_trim_step $sram_clock_tolerance
detailed_placement
# An SRAM behind its own gate copy is led a second time at the gate's clock pin, by the delay of
# the gate and of the branch behind it, since the gate's clock comes from a tap.
foreach {pattern lead} $sram_clock_lead {
    foreach inst [instances_of $pattern] {
        set root [clock_domain_root [[$inst findITerm A_CLK] getNet]]
        set gate [lindex [lmap iterm [$root getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
        if {$gate eq "" || ![string match *lgcp* [[$gate getMaster] getName]]} {
            continue
        }
        set behind [expr {[clock_arrival [get_pins [$inst getName]/A_CLK] slow] - \
            [clock_arrival [get_pins [$gate getName]/CLK] slow]}]
        lead_clock_pin [$gate findITerm CLK] [expr {[mean_flop_arrival slow] - $lead - $behind}] slow \
            $clock_tap_buffer $clock_tap_stage_delay $clock_tap_spacing $clock_cluster_size
    }
}

# RECEIVE CLOCK IN TEST MODE
# In test mode the clock mux hands core_clk to the receive registers. Its core_clk input is led by
# the delay of the mux and of the receive tree behind it, so that in shift the receive registers
# meet the others and the chains pass between them with no step of hold.
foreach inst [$block getInsts] {
    if {![string match *mux2* [[$inst getMaster] getName]] || [[[$inst findITerm A1] getNet] getSigType] ne "CLOCK"} {
        continue
    }
    set behind [expr {[mean_arrival [sinks_behind [[$inst findITerm X] getNet]] slow] - \
        [clock_arrival [get_pins [$inst getName]/A0] slow]}]
    lead_clock_pin [$inst findITerm A1] [expr {[mean_flop_arrival slow] - $behind}] slow $clock_tap_buffer \
        $clock_tap_stage_delay $clock_tap_spacing $clock_cluster_size
}
detailed_placement

# CHAIN STEPS BETWEEN CLOCK DOMAINS
# The flow times the receive registers on rx_clk, apart from core_clk, while shift clocks both from
# core_clk. A chain step between the two domains therefore gets a delay cell, which the hold repair
# would not give it.
set receive_roots {}
foreach inst [$block getInsts] {
    if {[string match *mux2* [[$inst getMaster] getName]] && [[[$inst findITerm A1] getNet] getSigType] eq "CLOCK"} {
        lappend receive_roots [[$inst findITerm X] getNet]
    }
}

# Puts a delay cell on a pin of a scan flop that a scan flop of the other domain drives through
# buffers alone, and returns 1 where it did
proc step_across_domains {inst pin name receive_roots delay_cell} {
    set input [$inst findITerm $pin]
    set net [$input getNet]
    set driver ""
    while {$net ne "NULL"} {
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
        if {$driver eq "" || ![string match *_buf_* [[$driver getMaster] getName]]} {
            break
        }
        set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    }
    if {$driver eq "" || [$driver findITerm SCD] eq "NULL"} {
        return 0
    }
    set here [expr {[clock_domain_root [[$inst findITerm CLK] getNet]] in $receive_roots}]
    set there [expr {[clock_domain_root [[$driver findITerm CLK] getNet]] in $receive_roots}]
    if {$here == $there} {
        return 0
    }
    delay_scan_input $input $delay_cell $name
    return 1
}

set steps 0
foreach inst [scan_flops] {
    incr steps [step_across_domains $inst SCD chain_step_$steps $receive_roots $chain_step_delay]
}
puts "chain steps between clock domains: $steps"
detailed_placement

# DATA STEPS BETWEEN CLOCK DOMAINS
# A receive register that feeds a core register directly, or the reverse, is a false path in the
# functional mode, the only mode that the hold repair sees, but shift clocks both from core_clk.
# Where a level's settings set crossing_steps to 1, the data input of each such pair gets a delay
# cell, as a chain step does.
if {[info exists crossing_steps] && $crossing_steps} {
    set steps 0
    foreach inst [scan_flops] {
        incr steps [step_across_domains $inst D chain_step_data_$steps $receive_roots $chain_step_delay]
    }
    puts "data steps between clock domains: $steps"
    detailed_placement
}

set_dont_touch [get_cells {clock_lead_* sram_clock_trim_* sram_clock_parked_* clock_trunk_* clock_tap_* clock_balance_* clock_gate_drive_* chain_step_*}]
estimate_parasitics -placement
set report [open [report_file sram_clocks.rpt] w]
foreach corner {slow fast} {
    puts $report [report_sram_clocks $corner [dict get $sram_latency $corner] A_CLK]
    set port [clock_arrival [get_pins [$corr getName]/clk] $corner]
    puts $report [format "corr registers at %s: %.3f ns" $corner [expr {$port + $corr_flop_latency($corner)}]]
    puts $report [report_clock_span $corner [dict get $sram_latency $corner] A_CLK \
        [lmap value $corr_sink_span($corner) {expr {$port + $value}}]]
}
close $report

# TIMING REPAIR
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_timing_summary
save_stage -def
