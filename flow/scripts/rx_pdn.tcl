source $::env(PROJECT_DIR)/flow/scripts/rx_common.tcl
load_stage $::env(RX_BUILD)/2_2_scan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Metal1 rails under the rows, Metal4 straps across them and Metal5 straps
# on top as the block pins, which the top joins from TopMetal1.
set pitch $::env(RX_STRAP_PITCH)
define_pdn_grid -name partition -voltage_domains CORE -pins $::env(RX_SUPPLY_PIN_LAYER)
add_pdn_stripe -grid partition -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid partition -layer Metal4 -width 1.84 -pitch $pitch -offset [expr {$pitch / 2}]
add_pdn_stripe -grid partition -layer Metal5 -width 2.20 -pitch $pitch -offset [expr {$pitch / 2}]
add_pdn_connect -grid partition -layers {Metal1 Metal4}
add_pdn_connect -grid partition -layers {Metal4 Metal5}
pdngen

save_stage $::env(RX_BUILD)/2_3_pdn.odb
