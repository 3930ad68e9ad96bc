# STROBE AND READ-DATA PATHS AT THE PARTITION PINS
# On a top stage database with placement wire estimates, at the slow corner: per partition, the latest
# arrival of each strobe at its pin, the rising clock's arrival at the partition's clock pin and their difference, then the worst path
# to each strobe pin and through the read data, with the clock paths expanded. A comparison between two
# builds of the same floorplan, not a budget check (that is checks/partition_budgets.tcl on sign-off's
# extraction).
source $::env(PRX_ROOT)/flow/scripts/top_load.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc latest {pin {edges {rise fall}}} {
    set values {}
    foreach edge $edges {
        set value [get_property [get_pins $pin] arrival_max_$edge]
        if {[string is double -strict $value] && abs($value) < 1e6} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        error "no arrival at $pin"
    }
    return [tcl::mathfunc::max {*}$values]
}
set out [open $::env(PROBE_REPORT) w]
foreach partition {u_rx_a1 u_rx_b1 u_rx_a2 u_rx_b2} {
    foreach port {rx_wake gate_start nco_reset} {
        set arrival [latest $partition/$port]
        set clock [latest $partition/clk rise]
        puts $out [format "%s %-10s arrival %6.3f ns, clock pin %6.3f ns (rising), difference %6.3f ns" $partition \
            $port $arrival $clock [expr {$arrival - $clock}]]
    }
}
close $out
foreach partition {u_rx_a1 u_rx_b1 u_rx_a2 u_rx_b2} {
    report_checks -path_delay max -scenes slow -to [get_pins $partition/rx_wake] -format full_clock_expanded \
        -fields {fanout cap slew} -digits 3 >> $::env(PROBE_REPORT)
    report_checks -path_delay max -scenes slow -through [get_pins $partition/cfg_rdata*] \
        -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $::env(PROBE_REPORT)
}
