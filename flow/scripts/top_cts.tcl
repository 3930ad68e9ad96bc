source $::env(PRX_ROOT)/flow/scripts/top_load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(TOP_REPORTS)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement

# CLOCK TREE
# The partitions' views carry their own insertion delay (min and max_clock_tree_path), so the builder
# drives their clock pins early by that much. Leaf clusters hold 8 sinks, the Liberty fanout limit.
clock_tree_synthesis -sink_clustering_enable \
    -buf_list $::env(TOP_CTS_BUFFERS) \
    -sink_clustering_size $::env(TOP_CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(TOP_CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(TOP_CTS_BUF_DISTANCE) \
    -repair_clock_nets
report_cts

# CLOCK FANOUT
# The builder can leave a buffer driving more than 8 loads. Its loads are split in groups of 8, each behind
# one more buffer, so every branch of that net gets the same extra stage.
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {[llength $loads] <= 8} {
        continue
    }
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        insert_buffer -net [$net getName] -load_pins [lrange $loads $first [expr {$first + 7}]] \
            -buffer_cell $::env(TOP_CTS_BUFFERS) -buffer_name clk_split -net_name clk_split
    }
    puts "clock net [$net getName] split into groups of 8 ([llength $loads] loads)"
}

# PORT BUDGETS
# Input and output delays count from the mean register arrival once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING REPAIR
repair_design
# Shift runs at 40 ns, so setup repair holds the test controls at their functional value. Hold repair
# sees them free, so that the shift paths are repaired too.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 20
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -setup_margin 0.0

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement
global_connect
estimate_parasitics -placement

# REPORTS
# Functional mode, as sign-off times it, with the test controls held.
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_tns -digits 3 > $reports/cts_tns.txt
report_worst_slack -max -digits 3 >> $reports/cts_tns.txt
report_worst_slack -min -digits 3 >> $reports/cts_tns.txt
report_clock_latency -scenes slow > $reports/cts_latency_slow.txt
report_clock_latency -scenes fast > $reports/cts_latency_fast.txt
report_clock_skew -setup -scenes slow > $reports/cts_skew.txt
report_clock_skew -hold -scenes fast >> $reports/cts_skew.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 3 \
    -format full_clock_expanded > $reports/cts_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 -format full_clock_expanded \
    > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.txt

write_db $::env(TOP_RESULTS)/cts.odb
