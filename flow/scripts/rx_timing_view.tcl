source $::env(PROJECT_DIR)/flow/scripts/rx_common.tcl
set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
load_stage $::env(RX_BUILD)/final/prx_rx.odb $corner
read_spef $::env(RX_BUILD)/final/prx_rx.spef

# The top adds its own latency up to the pin, so the view starts at zero there.
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(RX_BUILD)/views
write_timing_model -library_name prx_rx_$corner -cell_name prx_rx $::env(RX_BUILD)/views/prx_rx_$corner.lib
