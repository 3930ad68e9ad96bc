source $::env(PROJECT_DIR)/flow/scripts/rx_common.tcl
load_stage $::env(RX_BUILD)/2_3_pdn.odb
set_routing_layers -signal $::env(RX_MIN_ROUTING_LAYER)-$::env(RX_MAX_ROUTING_LAYER)
set density $::env(RX_PLACE_DENSITY)

# FIRST PLACEMENT
global_placement -skip_io -density $density

# SCAN CHAINS
# Each chain takes one horizontal band of the core. It runs west along the
# lower half of its band and returns east along the upper half, so that it
# starts and ends near the scan pins on the east edge.
set block [ord::get_db_block]
set chains $::env(RX_SCAN_CHAINS)
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [dict values $scan_twin]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]

proc drives_port {inst} {
    set net [[$inst findITerm Q] getNet]
    return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set band [lrange $flops $first $last]
    set half [expr {[llength $band] / 2}]
    set outward [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set homeward [lsort -integer -index 1 [lrange $band $half end]]
    set order {}
    foreach entry [concat $outward $homeward] {
        lappend order [lindex $entry 0]
    }

    # A chain must not end on a synchronizer's first stage or on a flop that
    # already drives a port, so a later flop that does neither takes the end.
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $order $index]
        if {![string match *stage1* [$inst getName]] && ![drives_port $inst]} {
            break
        }
    }
    set order [concat [lreplace $order $index $index] [list $inst]]

    # stitch the chain
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    foreach inst $order {
        [$inst findITerm SCD] connect $net
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $q connect $net
        }
    }

    # The port's tie from the RTL is released and removed.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [$tie_net getITermCount] == 1} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
    }
    puts "scan chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [$inst getName]"
}

# PORT BUFFERS
# Every output drives a wire of the top's that runs 200 um or more to its first repeater (0.15 pF at a
# read-data pin), and that wire's delay counts in the top's share of the output's budget. The outputs'
# buffers are therefore strong ones; design repair would size them for the 0.05 pF of the SDC only.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $::env(RX_OUTPUT_BUFFER)

# TIMING-DRIVEN PLACEMENT
# The placer keeps the buffers of its timing repair, so supplies are
# connected again afterwards.
global_placement -timing_driven -routability_driven -density $density
global_connect
estimate_parasitics -placement
report_slack_summary "global placement"

save_stage $::env(RX_BUILD)/3_1_global_place.odb
