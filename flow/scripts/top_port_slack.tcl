# WORST SLACK AT THE TOP'S PORT GROUPS
# One corner and one mode a session, loaded as for the worst paths: the netlist and parasitics that
# sign-off extracted, with the partition's and the SRAMs' timing views as sign-off reads them.
set corner $::env(PORTS_CORNER)
set mode $::env(PORTS_MODE)
set extraction [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set netlist $::env(TOP_SIGNOFF)/layout/final.v
set spef $::env(TOP_SIGNOFF)/parasitics/$extraction.spef
set view $::env(RX_VIEWS)/prx_rx_$corner.lib
foreach file [list $netlist $spef $view] {
    if {![file exists $file]} {
        error "missing input $file"
    }
}

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$extraction.lib
read_liberty $::env(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram.lib
read_liberty $view
read_verilog $netlist
link_design prx_top
read_spef $spef

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# PORT GROUPS
set groups {
    lanes    {adc_*}
    sync     {sync_*}
    result   {res_data* res_valid res_ready}
    register {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}
    test     {scan_en test_mode scan_in* scan_out*}
    resets   {rst_n reg_rst_n}
}

# Worst slack of the paths that start at the group's inputs or end at its outputs. A group without a
# constrained path (a constant in this mode, or a dropped hold check) gives none. Each search frees
# the paths of the one before, so their slacks are read at once.
proc group_slack {patterns delay} {
    set inputs {}
    set outputs {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    set slacks {}
    if {$inputs ne ""} {
        foreach path [find_timing_paths -from $inputs -path_delay $delay -group_path_count 1] {
            lappend slacks [get_property $path slack]
        }
    }
    if {$outputs ne ""} {
        foreach path [find_timing_paths -to $outputs -path_delay $delay -group_path_count 1] {
            lappend slacks [get_property $path slack]
        }
    }
    if {$slacks eq ""} {
        return none
    }
    return [format %.3f [tcl::mathfunc::min {*}$slacks]]
}

set out [open $::env(PORTS_REPORT) w]
puts $out [format "%s %s: setup WNS %.3f ns, hold WNS %.3f ns" $mode $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $out [format "%-10s %8s %8s" group setup hold]
foreach {group patterns} $groups {
    puts $out [format "%-10s %8s %8s" $group [group_slack $patterns max] [group_slack $patterns min]]
}
close $out
