source $::env(PROJECT_DIR)/flow/scripts/rx_common.tcl
set ::clock_tree_built 1
load_stage $::env(RX_BUILD)/4_cts.odb
set routing_layers $::env(RX_MIN_ROUTING_LAYER)-$::env(RX_MAX_ROUTING_LAYER)
set_routing_layers -signal $routing_layers -clock $routing_layers
set reports $::env(RX_BUILD)/reports
file mkdir $reports

# GLOBAL ROUTE
# Metal2 is reserved most, because crowding it around the cell pins slows
# the detailed router far more than the lost capacity costs.
foreach {layer adjustment} $::env(RX_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack_summary "global route"

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $::env(RX_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(RX_HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repaired.rpt
estimate_parasitics -global_routing
report_slack_summary "global route, repaired"
report_checks -path_delay max -scenes slow -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -format end

# ANTENNAS
repair_antennas $::env(RX_DIODE) -iterations $::env(RX_ANTENNA_ITERATIONS) -ratio_margin $::env(RX_ANTENNA_MARGIN)
check_placement
check_antennas -report_file $reports/5_1_antennas.rpt

save_stage $::env(RX_BUILD)/5_1_grt.odb
