source $::env(PRX_ROOT)/flow/scripts/top_load.tcl
source $::env(PRX_ROOT)/flow/scripts/top_parasitics.tcl

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set reports $::env(TOP_REPORTS)

# ANTENNA ROUNDS
# The route stage's rounds leave a few long trunks over the ratio; each further round adds diodes and routes
# around them.
set iteration 0
while {[check_antennas] > 0 && $iteration < $::env(TOP_ECO_ANTENNA_ROUNDS)} {
    remove_fillers
    repair_antennas $::env(TOP_DIODE) -ratio_margin $::env(TOP_ANTENNA_MARGIN)
    detailed_route -output_drc $reports/eco_antenna_drc.rpt -verbose 1 -droute_end_iter $::env(TOP_ANTENNA_ROUTE_ITERATIONS)
    filler_placement $::env(TOP_FILL_CELLS)
    check_placement
    global_connect
    incr iteration
}
check_antennas -report_file $reports/eco_antennas.rpt

# PORT NET NAMES
source $::env(PRX_ROOT)/flow/scripts/top_port_nets.tcl
name_port_nets

# OUTPUTS
set final $::env(TOP_RESULTS)/final
file mkdir $final
write_db $final/prx_top.odb
write_def $final/prx_top.def
write_verilog -remove_cells $::env(TOP_FILL_CELLS) $final/prx_top.v

# EXTRACTION
# For the timing views and the hand-off. Sign-off extracts its own corners.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/prx_top.spef
read_corner_parasitics $final/prx_top.spef
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_tns -digits 3 > $reports/eco_tns.txt
report_worst_slack -max -digits 3 >> $reports/eco_tns.txt
report_worst_slack -min -digits 3 >> $reports/eco_tns.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 3 \
    -format full_clock_expanded > $reports/eco_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_drv.txt
unset_case_analysis [get_ports {scan_en test_mode}]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
