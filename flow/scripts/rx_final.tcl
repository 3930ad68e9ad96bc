source $::env(PROJECT_DIR)/flow/scripts/rx_common.tcl
set ::clock_tree_built 1
load_stage $::env(RX_BUILD)/5_route.odb
set reports $::env(RX_BUILD)/reports

# FILL
# Plain fill only, because the kit's decap cells break M1.b beside routed wires.
filler_placement $::env(RX_FILL_CELLS)
check_placement
global_connect

# DATABASE, DEF AND NETLIST
# These are written before extraction, which drops the router's patches.
save_stage $::env(RX_BUILD)/6_final.odb
write_def $::env(RX_BUILD)/6_final.def
write_verilog -remove_cells $::env(RX_FILL_CELLS) $::env(RX_BUILD)/6_final.v

# EXTRACTION
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RX_BUILD)/6_final.spef
read_spef $::env(RX_BUILD)/6_final.spef

# REPORTS
report_slack_summary "final, extracted"
report_checks -path_delay max -scenes slow -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -format end
report_design_area
report_clock_latency -scenes slow > $reports/6_latency_slow.rpt
report_clock_latency -scenes fast > $reports/6_latency_fast.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout capacitance slew} \
    -format full_clock > $reports/6_setup_slow.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 > $reports/6_hold_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 > $reports/6_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_design_rules.rpt
