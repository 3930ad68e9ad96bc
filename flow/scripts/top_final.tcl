source $::env(PRX_ROOT)/flow/scripts/top_load.tcl

set reports $::env(TOP_REPORTS)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# FILL
# Plain fill only, because the kit's decap cells break M1.b beside routed wires.
filler_placement $::env(TOP_FILL_CELLS)
check_placement
global_connect

# DATABASE, DEF AND NETLIST
# These are written before extraction, which drops the router's patches.
write_db $::env(TOP_RESULTS)/final_routed.odb
write_def $::env(TOP_RESULTS)/final_routed.def
write_verilog -remove_cells $::env(TOP_FILL_CELLS) $::env(TOP_RESULTS)/final_routed.v

# EXTRACTION
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TOP_RESULTS)/final_routed.spef
read_spef $::env(TOP_RESULTS)/final_routed.spef

# REPORTS
# Functional mode, as sign-off times it, with the test controls held.
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_tns -digits 3 > $reports/final_tns.txt
report_worst_slack -max -digits 3 >> $reports/final_tns.txt
report_worst_slack -min -digits 3 >> $reports/final_tns.txt
report_clock_latency -scenes slow > $reports/final_latency_slow.txt
report_clock_latency -scenes fast > $reports/final_latency_fast.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 3 \
    -format full_clock_expanded > $reports/final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.txt
