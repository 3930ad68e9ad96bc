source $::env(PROJECT_DIR)/flow/scripts/rx_common.tcl
set corner $::env(VIEW_CORNER)
load_stage $::env(RX_BUILD)/3_2_place.odb $corner
estimate_parasitics -placement

file mkdir $::env(RX_BUILD)/views
write_timing_model -library_name prx_rx_$corner -cell_name prx_rx $::env(RX_BUILD)/views/prx_rx_$corner.lib
