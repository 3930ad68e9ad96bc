source $::env(PROJECT_DIR)/flow/scripts/rx_common.tcl
load_stage $::env(RX_BUILD)/2_1_floorplan.odb

# SCAN FLOPS
# Each flop is rebuilt as its scan twin under the same name with the same
# connections. The scan data pins stay open until the chains are stitched
# after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $::env(RX_SCAN_ENABLE)] getNet]
set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
foreach inst $flops {
    set name [$inst getName]
    set twin [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
}
puts "scan flops [llength $flops]"

# CLOCK GATES
# Gates that synthesis inferred have their test enable tied low, and every
# gate must be open while shifting.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set test_enable [$inst findITerm SCE]
        $test_enable disconnect
        $test_enable connect $scan_enable
    }
}

save_stage $::env(RX_BUILD)/2_2_scan.odb
