source $::env(PROJECT_DIR)/flow/scripts/rx_common.tcl
set ::clock_tree_built 1
load_stage $::env(RX_BUILD)/5_1_grt.odb
set routing_layers $::env(RX_MIN_ROUTING_LAYER)-$::env(RX_MAX_ROUTING_LAYER)
set_routing_layers -signal $routing_layers -clock $routing_layers
set reports $::env(RX_BUILD)/reports

# DETAILED ROUTE
detailed_route -output_drc $reports/5_2_route_drc.rpt -output_maze $reports/5_2_maze.log -verbose 1

# Diodes added after detailed routing need their own routing pass.
set iteration 0
while {[check_antennas] > 0 && $iteration < $::env(RX_ANTENNA_ITERATIONS)} {
    repair_antennas $::env(RX_DIODE) -ratio_margin $::env(RX_ANTENNA_MARGIN)
    detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1
    incr iteration
}
check_antennas -report_file $reports/5_2_antennas.rpt

# REPORTS
global_connect
report_design_area

save_stage $::env(RX_BUILD)/5_route.odb
