source $::env(PROJECT_DIR)/flow/scripts/rx_common.tcl
load_stage $::env(RX_BUILD)/3_2_place.odb
set_routing_layers -signal $::env(RX_MIN_ROUTING_LAYER)-$::env(RX_MAX_ROUTING_LAYER) \
    -clock $::env(RX_MIN_ROUTING_LAYER)-$::env(RX_MAX_ROUTING_LAYER)
estimate_parasitics -placement

# CLOCK TREE
# Liberty limits every net to a fanout of 8, clock nets included, so leaf
# clusters hold 8 sinks at most. The root gate of the gated branch and the
# delay line's row gates are sinks of the main tree and get trees of their own.
clock_tree_synthesis -sink_clustering_enable \
    -buf_list $::env(RX_CTS_BUFFERS) \
    -sink_clustering_size $::env(RX_CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(RX_CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(RX_CTS_BUF_DISTANCE) \
    -repair_clock_nets
report_cts

# CLOCK PORT WIRE
# The port net feeds the delay chain of the ungated registers beside the pin
# and the root buffer of the clock gates far inside the core. A repeater
# half way to each far load keeps the clock's edge sharp. repair_clock_nets
# is not used here, because it also breaks up the balanced nets of the tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set pin_box [$clock_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set far_loads {}
foreach iterm [[$clock_port getNet] getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > $::env(RX_CLOCK_WIRE_LENGTH)} {
        lappend far_loads [list [$iterm getInst] [$iterm getMTerm] $x $y]
    }
}
foreach load $far_loads {
    lassign $load inst mterm x y
    set x [expr {($x + $pin_x) / 2.0 / $dbu}]
    set y [expr {($y + $pin_y) / 2.0 / $dbu}]
    insert_buffer -net clk -load_pins [get_pins [$inst getName]/[$mterm getName]] \
        -buffer_cell $::env(RX_CLOCK_REPEATER) -location [list $x $y] \
        -buffer_name clk_repeater -net_name clk_repeated
    puts [format "clock repeater at (%.1f, %.1f) for [$inst getName]" $x $y]
}

# CLOCK FANOUT
# The tree builder can leave a root buffer driving more clusters than the
# Liberty fanout limit of 8. Its loads are split in groups of 8, each behind
# one more buffer, so every branch of that net gets the same extra stage.
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} { continue }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL"} { continue }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {[llength $loads] <= 8} { continue }
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        insert_buffer -net [$net getName] -load_pins [lrange $loads $first [expr {$first + 7}]] \
            -buffer_cell $::env(RX_CLOCK_REPEATER) -buffer_name clk_split -net_name clk_split
    }
    puts "clock net [$net getName] split into groups of 8 ([llength $loads] loads)"
}

# PORT BUDGETS
# Input and output delays count from the mean register arrival once the
# tree exists, so the constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/prx_rx.sdc
detailed_placement
estimate_parasitics -placement
report_slack_summary "clock tree"

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $::env(RX_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(RX_HOLD_MARGIN) -setup_margin 0.0

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement
global_connect
estimate_parasitics -placement

# REPORTS
set reports $::env(RX_BUILD)/reports
file mkdir $reports
report_slack_summary "clock tree, repaired"
report_checks -path_delay max -scenes slow -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -format end
report_design_area
report_clock_latency -scenes slow > $reports/4_latency_slow.rpt
report_clock_latency -scenes fast > $reports/4_latency_fast.rpt
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout capacitance slew} \
    -format full_clock > $reports/4_setup_slow.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 > $reports/4_hold_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 > $reports/4_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_design_rules.rpt

save_stage $::env(RX_BUILD)/4_cts.odb
