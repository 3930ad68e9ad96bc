source $::env(PRX_ROOT)/flow/scripts/top_load.tcl

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
read_spef $::env(TOP_RESULTS)/final_routed.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING ROUND
# A round runs only when extracted slack falls below the margins, because
# even an empty detailed_route redoes the router's first passes. Hold keeps
# a margin, since sign-off's fast corner reads minimum RC.
set block [ord::get_db_block]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
unset_case_analysis [get_ports {scan_en test_mode}]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$::env(TOP_ECO_ROUNDS) > 0 && ($setup_slack < 0.0 || $hold_slack < $::env(TOP_ECO_HOLD_MARGIN))} {
    remove_fillers
    set masters {}
    set fixed {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend fixed $inst
        }
    }
    global_route -start_incremental

    # Moves that rewire existing cells are left out, so that every changed
    # net touches a new or resized cell.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_timing -setup -setup_margin 0.0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN)

    # Only new and resized cells may move.
    set locked {}
    foreach inst $fixed {
        if {[dict get $masters [$inst getName]] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # The router keeps old wires on nets whose pins changed, so those are removed.
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(TOP_REPORTS)/7_eco_drc.rpt -verbose 1
    check_antennas -report_file $::env(TOP_REPORTS)/7_eco_antennas.rpt
    filler_placement $::env(TOP_FILL_CELLS)
    check_placement
    global_connect
} else {
    puts [format "no timing round: setup WNS %.3f ns, hold WNS %.3f ns" $setup_slack $hold_slack]
}

# PORT NET NAMES
source $::env(PRX_ROOT)/flow/scripts/top_port_nets.tcl
name_port_nets

# OUTPUTS
set final $::env(TOP_RESULTS)/final
file mkdir $final
write_db $final/prx_top.odb
write_def $final/prx_top.def
write_verilog -remove_cells $::env(TOP_FILL_CELLS) $final/prx_top.v

# EXTRACTION
# For the timing views and the hand-off. Sign-off extracts its own corners.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/prx_top.spef
read_spef $final/prx_top.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
