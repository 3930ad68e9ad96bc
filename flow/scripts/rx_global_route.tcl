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

# PORT DIODES
# A top net reaches the gates behind an input only through the pin, so the top's diodes protect them only
# where the top joins them on low metal. Each input gets its own diode inside the core, on the port's net,
# where the top's wiring cannot come between them.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(RX_DIODE)]
set core [$block getCoreArea]
set port_diodes 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
            || [$bterm getName] eq "clk"} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
    # Bus brackets stay out of the name, since a bracketed instance name does not match between the
    # netlist and the parasitics.
    set name "port_diode_[string map {[ _ ] {}} [$bterm getName]]"
    set diode [odb::dbInst_create $block $diode_master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr port_diodes
}
puts "port diodes $port_diodes"
global_connect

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
