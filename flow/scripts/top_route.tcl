source $::env(PRX_ROOT)/flow/scripts/top_load.tcl

set reports $::env(TOP_REPORTS)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# The gap trunks were kept from timing repair up to here; antenna repair below may add diodes to them.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
}

# DETAILED ROUTE
# The iterations are bounded, so that a congested run ends with its violations listed rather than running on.
# With TOP_ROUTE_FROM_MAIN set, the stage reads the main pass's database (route_main.odb) instead and goes on
# with the antenna rounds: a run stopped during those rounds is resumed so.
if {[info exists ::env(TOP_ROUTE_FROM_MAIN)] && $::env(TOP_ROUTE_FROM_MAIN)} {
    puts "main pass read from $::env(TOP_ODB)"
} else {
    detailed_route -output_drc $reports/route_drc_main.rpt -output_maze $reports/route_maze.log -verbose 1 \
        -droute_end_iter $::env(TOP_ROUTE_ITERATIONS)
    write_db $::env(TOP_RESULTS)/route_main.odb
}

# Diodes added after detailed routing need their own routing pass. It repairs only around the diodes, so it
# gets fewer iterations.
set iteration 0
while {[check_antennas] > 0 && $iteration < $::env(TOP_ROUTE_ANTENNA_ROUNDS)} {
    repair_antennas $::env(TOP_DIODE) -ratio_margin $::env(TOP_ANTENNA_MARGIN)
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter $::env(TOP_ANTENNA_ROUTE_ITERATIONS)
    incr iteration
}
check_antennas -report_file $reports/route_antennas.rpt
global_connect

write_db $::env(TOP_RESULTS)/route.odb
