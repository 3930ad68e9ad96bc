source $::env(PRX_ROOT)/flow/scripts/top_load.tcl
source $::env(PRX_ROOT)/flow/scripts/top_parasitics.tcl
source $::env(PRX_ROOT)/flow/scripts/top_edge_diodes.tcl

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set reports $::env(TOP_REPORTS)

# ANTENNA ROUNDS
# The route stage's rounds leave a few long trunks over the ratio; each further round adds diodes and routes
# around them.
proc antenna_rounds {limit} {
    set reports $::env(TOP_REPORTS)
    set iteration 0
    while {[check_antennas] > 0 && $iteration < $limit} {
        remove_fillers
        repair_antennas $::env(TOP_DIODE) -ratio_margin $::env(TOP_ANTENNA_MARGIN)
        detailed_route -output_drc $reports/eco_antenna_drc.rpt -verbose 1 \
            -droute_end_iter $::env(TOP_ANTENNA_ROUTE_ITERATIONS)
        filler_placement $::env(TOP_FILL_CELLS)
        check_placement
        global_connect
        incr iteration
    }
}
antenna_rounds $::env(TOP_ECO_ANTENNA_ROUNDS)

# SLEW ROUNDS
# The diodes and reroutes of the antenna rounds can take a long net over its slew limit: after R47's six
# rounds a sg13g2_buf_8 that the ECO round had put on a net to three gap crossings up to 2,900 um apart, and
# which four diodes had joined since, reached 3.17 ns at a load against 2.507 ns. A slew round repairs only
# the nets of the pins over their limit on the extracted layout (every other net is held), reroutes what
# changed as the ECO round does, and runs the antenna rounds again.
set slew_round 0
set slew_buffers 0
while {$slew_round < $::env(TOP_ECO_SLEW_ROUNDS)} {
    # Extracted aside (top_extract.tcl), since extraction in this session stopped its next routing pass on
    # DRT-1010 (R47).
    write_db $::env(TOP_RESULTS)/eco_slew.odb
    exec env EXTRACT_ODB=$::env(TOP_RESULTS)/eco_slew.odb EXTRACT_SPEF=$::env(TOP_RESULTS)/eco_slew.spef \
        openroad -no_init -exit -threads 4 $::env(PRX_ROOT)/flow/scripts/top_extract.tcl >@ stdout 2>@ stderr
    read_corner_parasitics $::env(TOP_RESULTS)/eco_slew.spef
    set report $reports/eco_slew_$slew_round.txt
    report_check_types -max_slew -max_capacitance -violators -digits 3 > $report
    set in [open $report r]
    set nets [dict create]
    set macro_pins [dict create]
    set far_pins [dict create]
    set block [ord::get_db_block]
    foreach line [split [read $in] "\n"] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin]} {
            continue
        }
        set slash [string last / $pin]
        if {$slash < 0} {
            error "slew round: port $pin over its limit"
        }
        set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
        if {$inst eq "NULL"} {
            error "slew round: no instance for $pin"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        set net [$iterm getNet]
        dict set nets [$net getName] $net
        if {[$iterm isInputSignal] && [[$inst getMaster] getType] eq "BLOCK"} {
            dict set macro_pins $pin $iterm
        } elseif {[$iterm isInputSignal] && [[$inst getMaster] getName] ne $::env(TOP_DIODE)} {
            dict set far_pins $pin $iterm
        }
    }
    close $in
    if {[dict size $nets] == 0} {
        break
    }
    incr slew_round
    puts "slew round $slew_round: [dict size $nets] nets ([join [dict keys $nets]])"
    remove_fillers
    set before [net_snapshot]
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    foreach {layer adjustment} $::env(TOP_LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    pin_access
    global_route -congestion_iterations $::env(TOP_GRT_ITERATIONS) -allow_congestion \
        -congestion_report_file $reports/eco_slew_congestion.rpt
    # The timing rounds have changed this database, so its global routes miss pins of the cells that they
    # resized, moved or added (see top_eco.tcl): changed nets are estimated from placement.
    estimate_parasitics -placement
    read_corner_parasitics $::env(TOP_RESULTS)/eco_slew.spef
    global_route -start_incremental
    set held {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![dict exists $nets [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN)
    foreach net $held {
        $net setDoNotTouch 0
    }
    # A macro input over its limit gets a buffer beside it, made in the database as the ECO round's late
    # clock is; detailed placement below places it. Design repair left such SRAM address pins as they were
    # in R46's and R47's ECO rounds and in R47's first slew round (0.611 ns against 0.595 ns).
    if {[dict size $macro_pins]} {
        set buffer_master [[ord::get_db] findMaster $::env(TOP_ECO_SLEW_BUFFER)]
        dict for {pin iterm} $macro_pins {
            set net [$iterm getNet]
            lassign [$iterm getAvgXY] found x y
            set name slew_buffer_${slew_round}_[incr ::slew_buffers]
            set buffer [odb::dbInst_create $block $buffer_master $name]
            set buffered_net [odb::dbNet_create $block ${name}_net]
            $iterm disconnect
            $iterm connect $buffered_net
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $buffered_net
            $buffer setLocation [expr {int($x)}] [expr {int($y)}]
            $buffer setPlacementStatus PLACED
            puts "slew round $slew_round: $name in front of $pin"
        }
    }
    # A load still over its limit more than 1000 um from its driver gets a repeater at its own x,
    # in its gap, halfway in y between the two; the repeater drives the load and the diodes within 30 um of
    # it. Design repair can leave such gap-trunk loads as they are: two loads 1,770 um north of a head that
    # drove four loads over 2,370 um read 2.722 and 2.654 ns against 2.507 ns in sign-off S40. A load that
    # repair has given a driver nearby is left alone.
    set far_load [expr {1000 * [$block getDbUnitsPerMicron]}]
    dict for {pin iterm} $far_pins {
        set net [$iterm getNet]
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} {
            error "slew round: net of $pin has no driver"
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        lassign [$iterm getAvgXY] found load_x load_y
        if {abs($driver_x - $load_x) + abs($driver_y - $load_y) <= $far_load} {
            continue
        }
        set name trunk_repeater_${slew_round}_[incr ::slew_buffers]
        set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_ECO_TRUNK_BUFFER)] $name]
        set repeated_net [odb::dbNet_create $block ${name}_net]
        set moved [list $iterm]
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getName] eq $::env(TOP_DIODE)} {
                lassign [$other getAvgXY] found x y
                if {abs($x - $load_x) + abs($y - $load_y) < 30 * [$block getDbUnitsPerMicron]} {
                    lappend moved $other
                }
            }
        }
        foreach other $moved {
            $other disconnect
            $other connect $repeated_net
        }
        [$repeater findITerm A] connect $net
        [$repeater findITerm X] connect $repeated_net
        $repeater setLocation [expr {int($load_x)}] [expr {int(($driver_y + $load_y) / 2)}]
        $repeater setPlacementStatus PLACED
        puts [format "slew round %d: %s on %s before %s (%d diodes), driver at %.1f %.1f um, load at %.1f %.1f um" \
            $slew_round $name [$net getName] $pin [expr {[llength $moved] - 1}] \
            [expr {$driver_x / 1000.0}] [expr {$driver_y / 1000.0}] [expr {$load_x / 1000.0}] [expr {$load_y / 1000.0}]]
    }
    macro_edge_diodes

    # Only new and resized cells may move.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    set work_dir [pwd]
    cd $reports
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_slew_congestion_repaired.rpt
    cd $work_dir
    puts "slew round $slew_round: [reroute_changed $before] nets to reroute"
    detailed_route -output_drc $reports/eco_slew_drc.rpt -verbose 1 -droute_end_iter $::env(TOP_ROUTE_ITERATIONS)
    filler_placement $::env(TOP_FILL_CELLS)
    check_placement
    global_connect
    antenna_rounds $::env(TOP_ECO_ANTENNA_ROUNDS)
}
check_antennas -report_file $reports/eco_antennas.rpt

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
read_corner_parasitics $final/prx_top.spef
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_tns -digits 3 > $reports/eco_tns.txt
report_worst_slack -max -digits 3 >> $reports/eco_tns.txt
report_worst_slack -min -digits 3 >> $reports/eco_tns.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 3 \
    -format full_clock_expanded > $reports/eco_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_drv.txt
unset_case_analysis [get_ports {scan_en test_mode}]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
