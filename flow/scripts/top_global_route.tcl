source $::env(PRX_ROOT)/flow/scripts/top_load.tcl

set block [ord::get_db_block]
set reports $::env(TOP_REPORTS)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
data_slew_target
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# GLOBAL ROUTE
# Metal2 is reserved most around the cells, because crowding it there slows the detailed router far more
# than the lost capacity costs.
foreach {layer adjustment} $::env(TOP_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# MACRO EDGE DIODES
source $::env(PRX_ROOT)/flow/scripts/top_edge_diodes.tcl
macro_edge_diodes 1
detailed_placement
check_placement

pin_access
global_route -verbose -congestion_iterations $::env(TOP_GRT_ITERATIONS) -allow_congestion -congestion_report_file $reports/grt_congestion.rpt
estimate_parasitics -global_routing
source $::env(PRX_ROOT)/flow/scripts/top_budgets.tcl
partition_input_budgets $::env(TOP_BUDGET_INPUTS) $::env(TOP_BUDGET_MARGIN) $::env(TOP_SLOW_LIBS)
partition_output_budgets $::env(TOP_BUDGET_OUTPUTS) [expr {$::env(TOP_BUDGET_MARGIN) + $::env(TOP_BUDGET_OUTPUT_OFFSET)}] \
    $::env(TOP_SLOW_LIBS)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING REPAIR
repair_design -max_wire_length $::env(TOP_MAX_WIRE)
# Shift runs at 40 ns, so setup repair holds the test controls at their functional value. Hold repair
# sees them free, so that the shift paths are repaired too.
set_case_analysis 0 [get_ports {scan_en test_mode}]
# Rebuffer chains are removed at placement and after the tree only: remove_buffers on the global routes
# crashed in grt::GlobalRouter::removeNet (R35). So this repair adds no buffers, and makes none.
# The gap trunks are still held: no pin swaps (see top_place.tcl).
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 20 -sequence "unbuffer,sizeup" -skip_last_gasp
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
global_route -start_incremental
macro_edge_diodes 1
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/grt_congestion_repaired.rpt
estimate_parasitics -global_routing

# ANTENNAS
# On the global routes, jumpers first (a hop to the next layer up beside the gate, no cell), then diodes for
# what is left. Without -allow_congestion the reroute after each diode pass went on over the congested tiles
# (R35: not ended after 25 minutes; E27: 30 minutes); with it, R46's global routes went from 283 antenna nets
# to 182 by jumpers (all but 6 left on Metal4, whose hop would need Metal5) and to 17 by 620 diodes in three
# passes, in under four minutes, with setup slack unchanged on the estimates (E27).
if {$::env(TOP_GRT_ANTENNA)} {
    # Timing repair is done, so the gap trunks need no protection now, and diodes may join them.
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
        }
    }
    repair_antennas $::env(TOP_DIODE) -jumper_only -allow_congestion -ratio_margin $::env(TOP_ANTENNA_MARGIN)
    repair_antennas $::env(TOP_DIODE) -diode_only -allow_congestion -iterations $::env(TOP_ANTENNA_ITERATIONS) \
        -ratio_margin $::env(TOP_ANTENNA_MARGIN)
    detailed_placement
    check_placement
}
check_antennas -report_file $reports/grt_antennas.rpt

# REPORTS
# Functional mode, as sign-off times it, with the test controls held.
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
report_tns -digits 3 > $reports/grt_tns.txt
report_worst_slack -max -digits 3 >> $reports/grt_tns.txt
report_worst_slack -min -digits 3 >> $reports/grt_tns.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 3 \
    -format full_clock_expanded > $reports/grt_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_drv.txt

# PATH CLASSES
# The worst path of each long route of the floorplan: waves into the banks, reads out of the SRAMs, and the
# read address and requests out to them.
set classes [open $reports/grt_classes.txt w]
set sram_cells [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"]
foreach {name selection} [list \
        waves [list -from [get_pins u_rx_*/wave_*]] \
        sram_reads [list -from $sram_cells] \
        engine_reads [list -through [get_nets {bank_data_i* bank_data_q*}]] \
        sram_inputs [list -to $sram_cells] \
        partition_inputs [list -to [get_pins {u_rx_*/cfg_* u_rx_*/rx_wake u_rx_*/gate_start u_rx_*/nco_reset}]]] {
    set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 {*}$selection]
    if {$paths eq ""} {
        puts $classes [format "%-18s no path" $name]
        continue
    }
    set path [lindex $paths 0]
    puts $classes [format "%-18s %8.3f ns  %s -> %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $classes

write_db $::env(TOP_RESULTS)/grt.odb
