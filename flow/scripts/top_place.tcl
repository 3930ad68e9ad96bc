source $::env(PRX_ROOT)/flow/scripts/top_load.tcl
data_slew_target

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(TOP_REPORTS)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} $::env(TOP_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# PLACEMENT, SCAN AND GAP CROSSINGS
# The regions fence the placement: the engine band's logic, and each pair's banks and crossbar gates, so
# that the buses between areas of the column are known and get their gap crossings (top_crossings.tcl).
# A timing-driven placement with the regions kept diverged (GPL-0307), and one without them spread the
# crossbars over the column, so the placement is the wirelength-driven one and timing is repaired below.
global_placement -density 0.6
source $::env(PRX_ROOT)/flow/scripts/top_scan.tcl
# The crossings are judged on legal positions, since global placement leaves cells over the macros.
detailed_placement -max_displacement {800 400}
source $::env(PRX_ROOT)/flow/scripts/top_crossings.tcl
source $::env(PRX_ROOT)/flow/scripts/top_trapped.tcl

# The regions are then dropped: detailed placement with them took over ten minutes after repair, and
# cells no longer travel far, since no global placement follows.
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# PORT BUFFERS AND DESIGN RULES
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
# Nets longer than TOP_MAX_WIRE get repeaters: the estimates here undercount the routed load, and sign-off
# S8 of R35 found 652.9 fF on a 1,000 um net that an inv_1 drove.
repair_design -max_wire_length $::env(TOP_MAX_WIRE)
detailed_placement -max_displacement {800 400}
write_db $::env(TOP_RESULTS)/prx_top_legal.odb
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -digits 3 -fields {fanout cap} > $reports/place_legal_setup.txt

# SETUP REPAIR
# Shift runs at 40 ns, so the test controls are held at their functional value here. Left free, they send
# repair after the scan enable and reset bypass trees, whose real budget is four times the period.
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
# The repair keeps a margin for the tree: the engine's registers see up to 0.4 ns of skew between them
# (R35), and the adder and multiplier paths that lead after placement were lost again after the tree.
# No pin swaps while the gap trunks are held (top_crossings.tcl): a swap disconnects a load's pin from a held
# trunk, which the database refuses (ODB-0372). Repair's last gasp swaps pins whatever the sequence, so it is
# skipped too.
repair_timing -setup -setup_margin $::env(TOP_PLACE_SETUP_MARGIN) -repair_tns 100 -sequence "unbuffer,sizeup,buffer" -skip_last_gasp
source $::env(PRX_ROOT)/flow/scripts/top_chains.tcl
if {[remove_rebuffer_chains] > 0} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $::env(TOP_PLACE_SETUP_MARGIN) -repair_tns 100 -sequence "unbuffer,sizeup" -skip_last_gasp
}
detailed_placement -max_displacement {800 400}
optimize_mirroring
check_placement -verbose

set trapped [report_trapped_nets $reports/place_trapped.txt]
puts "nets without a gap route $trapped"

write_db $::env(TOP_RESULTS)/placed.odb
write_def $::env(TOP_RESULTS)/placed.def

# TIMING
# Functional mode, as sign-off times it, with the test controls still held.
estimate_parasitics -placement
report_tns -digits 3 > $reports/place_tns.txt
report_worst_slack -max -digits 3 >> $reports/place_tns.txt
report_worst_slack -min -digits 3 >> $reports/place_tns.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/place_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.txt
unset_case_analysis [get_ports {scan_en test_mode}]
report_worst_slack -max -digits 3 > $reports/place_free_test_ports.txt
report_checks -path_delay max -scenes slow -digits 3 -format end -group_path_count 5 >> $reports/place_free_test_ports.txt

# CELL COUNT
# The top's own logic: every standard cell except buffers, delay cells and ties.
set logic 0
set others 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
        continue
    }
    if {[regexp {^sg13g2_(buf|dlygate|tie|antenna|fill|decap)} [$master getName]]} {
        incr others
    } else {
        incr logic
    }
}
set count [open $reports/place_cells.txt w]
puts $count "logic cells $logic"
puts $count "buffers, delay cells and ties $others"
close $count

# CONGESTION
# The check route's congestion report lists each overflowing tile; flow/scripts/congestion_map.py draws it.
global_route -verbose -congestion_iterations 10 -allow_congestion -congestion_report_file $reports/place_congestion.rpt
