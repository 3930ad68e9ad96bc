source $::env(PRX_ROOT)/flow/scripts/top_load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(TOP_REPORTS)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement

# CLOCK TREE
# The partitions' views carry their own insertion delay (min and max_clock_tree_path), so the builder
# drives their clock pins early by that much. Leaf clusters hold 8 sinks, the Liberty fanout limit.
# The tree gets no non-default rule. With one, global routing drops the rule net by net while congestion
# remains, and restarts its iterations after each (GRT-0273).
clock_tree_synthesis -sink_clustering_enable -apply_ndr none \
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

# PARTITION CLOCK PINS
# The builder drives each partition's pin early by the view's largest clock tree path, so the partition's
# registers arrive before the top's. Each pin gets buffers beside it, one at a time, until the middle of the
# view's clock tree paths lies within the tolerance of the mean arrival of the top's registers at the slow
# corner.
proc view_tree_paths {} {
    foreach lib $::env(TOP_SLOW_LIBS) {
        if {[file tail $lib] ne "prx_rx_slow.lib"} {
            continue
        }
        set file [open $lib]
        set text [read $file]
        close $file
        if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $text -> early]
            || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $text -> late]} {
            error "no clock tree paths in $lib"
        }
        return [list $early $late]
    }
    error "no slow view of prx_rx among TOP_SLOW_LIBS"
}

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
lassign [view_tree_paths] tree_early tree_late
set partition_pins {}
set top_arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set arrival [sta::time_sta_ui [dict get $corners slow]]
    if {[get_property $pin lib_pin_name] eq "clk" && [[[$pin instance] cell] name] eq "prx_rx"} {
        dict set partition_pins [get_full_name $pin] $arrival
    } else {
        lappend top_arrivals $arrival
    }
}
if {[dict size $partition_pins] != 4} {
    error "found [dict size $partition_pins] partition clock pins, expected 4"
}
set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
set target [expr {$top_mean - ($tree_early + $tree_late) / 2.0}]
dict for {pin arrival} $partition_pins {
    set box [[[$block findInst [file dirname $pin]] findITerm clk] getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set count 0
    while {$target - $arrival > $::env(TOP_PARTITION_CLOCK_TOLERANCE)} {
        set net [get_name [get_nets -of_objects [get_pins $pin]]]
        insert_buffer -net $net -load_pins [get_pins $pin] -buffer_cell $::env(TOP_CTS_BUFFERS) \
            -location $location -buffer_name partition_clock_delay -net_name partition_clock_delay
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set vertex [lindex [[get_pins $pin] vertices] 0]
        set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]]
        incr count
    }
    puts [format "%s arrives at %.3f ns for a target of %.3f ns, %d buffers added" $pin $arrival $target $count]
}

# PORT BUDGETS
# Input and output delays count from the mean register arrival once the tree exists.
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
