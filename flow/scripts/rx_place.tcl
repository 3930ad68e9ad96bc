source $::env(PROJECT_DIR)/flow/scripts/rx_common.tcl
load_stage $::env(RX_BUILD)/3_1_global_place.odb
set_routing_layers -signal $::env(RX_MIN_ROUTING_LAYER)-$::env(RX_MAX_ROUTING_LAYER)
estimate_parasitics -placement

# DESIGN RULES
repair_design

# SETUP
# Hold waits for the clock tree, since ideal clocks hide the skew it must cover.
repair_timing -setup -setup_margin $::env(RX_SETUP_MARGIN)

# LEGALIZATION
detailed_placement
improve_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

# SUPPLY
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# REPORTS
set reports $::env(RX_BUILD)/reports
file mkdir $reports
report_slack_summary "placement"
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout capacitance slew} \
    -format full_clock > $reports/3_2_setup_slow.rpt
report_checks -path_delay max -scenes slow -from [all_registers -clock_pins] -group_path_count 20 \
    -endpoint_path_count 1 -format end > $reports/3_2_setup_registers.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 > $reports/3_2_hold_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 > $reports/3_2_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_2_design_rules.rpt

save_stage $::env(RX_BUILD)/3_2_place.odb
