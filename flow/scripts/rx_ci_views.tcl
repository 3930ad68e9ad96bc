source $::env(PROJECT_DIR)/flow/scripts/rx_common.tcl
set corner $::env(VIEW_CORNER)
load_stage $::env(RX_BUILD)/3_2_place.odb $corner

# Placement-based views let the top's synthesis and floorplan run before the
# partition is routed. Their timing has ideal clocks and estimated wires.
file mkdir $::env(VIEW_DIR)
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/prx_rx.lef
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name prx_rx_$corner -cell_name prx_rx $::env(VIEW_DIR)/prx_rx_$corner.lib
