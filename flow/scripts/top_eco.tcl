source $::env(PRX_ROOT)/flow/scripts/top_load.tcl

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
set reports $::env(TOP_REPORTS)

# Settings that the make rules export. The defaults here apply only when the
# script runs without them, and two differ from the exported values: the slew
# margin (10 against 20) and the late clock (none against the adder's shift
# registers).
proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set eco_rounds [setting TOP_ECO_TIMING_ROUNDS 1]
set setup_margin [setting TOP_ECO_SETUP_MARGIN 0.05]
set hold_margin [setting TOP_ECO_HOLD_SLACK 0.1]
set slew_margin [setting TOP_ECO_SLEW_MARGIN 10]
set late_clock [setting TOP_ECO_LATE_CLOCK {}]
set late_buffer [setting TOP_ECO_LATE_BUFFER sg13g2_buf_4]
set late_setup [setting TOP_ECO_LATE_SETUP 0.1]

source $::env(PRX_ROOT)/flow/scripts/top_parasitics.tcl
source $::env(PRX_ROOT)/flow/scripts/top_edge_diodes.tcl

# Estimates for the nets that a round changes get the same corner scaling.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl r]
set rc_lines 0
foreach line [split [read $rc_file] "\n"] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $line -> layer resistance capacitance]} {
        foreach {corner scale} {slow 1.12 fast 0.88} {
            set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
        incr rc_lines
    } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)$} $line -> kind resistance capacitance]} {
        foreach {corner scale} {slow 1.12 fast 0.88} {
            set_wire_rc -corner $corner $kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
        incr rc_lines
    }
}
close $rc_file
if {$rc_lines != 7} {
    error "setRC.tcl: $rc_lines of 7 layer and wire settings read"
}

proc func_slack {side} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    unset_case_analysis [get_ports {scan_en test_mode}]
    return $slack
}

proc any_slack {side} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

proc drv_count {} {
    return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# The delay buffers that the tree put between a register and the clock gate or buffer tree above it.
set spef $::env(TOP_RESULTS)/final_routed.spef
read_corner_parasitics $spef
# The partitions' input budgets, at the margin of this stage.
source $::env(PRX_ROOT)/flow/scripts/top_budgets.tcl
partition_input_budgets $::env(TOP_BUDGET_INPUTS) $::env(TOP_ECO_BUDGET_MARGIN) $::env(TOP_SLOW_LIBS)
partition_output_budgets $::env(TOP_BUDGET_OUTPUTS) [expr {$::env(TOP_ECO_BUDGET_MARGIN) + $::env(TOP_BUDGET_OUTPUT_OFFSET)}] \
    $::env(TOP_SLOW_LIBS)
set setup_slack [func_slack max]
set hold_slack [any_slack min]
lassign [drv_count] slew_pins cap_pins
puts [format "before the round: setup WNS %.3f ns (func), hold WNS %.3f ns, %d slew and %d capacitance pins (corner parasitics)" \
    $setup_slack $hold_slack $slew_pins $cap_pins]

# TIMING ROUNDS
# A round runs only when the corner parasitics show a miss, since even a small change costs a detailed route
# with the router's first passes. Rounds stop once setup gains less than 10 ps. After the first round only a
# setup or hold miss starts another; slew and capacitance are left to the slew rounds of top_eco_antenna.tcl.
set round 0
set last_setup -1e9
while {$round < $eco_rounds
        && ($setup_slack < 0.0 || $hold_slack < 0.0 || ($round == 0 && ($slew_pins > 0 || $cap_pins > 0)))
        && ($setup_slack >= 0.0 || $setup_slack > $last_setup + 0.01)} {
    incr round
    set last_setup $setup_slack
    remove_fillers
    set before [net_snapshot]
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # LATE CLOCK
    # Registers named in TOP_ECO_LATE_CLOCK whose inputs miss setup by less than TOP_ECO_LATE_SETUP, while
    # their outputs have twice the room and their inputs' hold slack a margin of it, get their clock later:
    # one buffer in front of their clock pins on each leaf net. The adder's shift counts are clocked 0.47 ns
    # before the normalizer's exponent register that starts their ~30-cell path, and missed by 0.057 ns while
    # their outputs had 1.9 ns of setup slack and their inputs 0.56 ns of hold slack (R46 after its round).
    # Hold repair below takes any path into them that becomes short. The slacks are read on the extracted
    # parasitics, and the buffers are made before the round's global route and estimates: made after them,
    # outside any repair command, they left the estimator with nets to update, and the next repair_design
    # stopped on EST-0104 (W14).
    set delayed 0
    set groups [dict create]
    # The registers are found by name in the database.
    set registers {}
    if {$round == 1} {
        foreach inst [$block getInsts] {
            foreach pattern $late_clock {
                if {[string match $pattern [$inst getName]]} {
                    lappend registers [$inst getName]
                    break
                }
            }
        }
    }
    foreach name $registers {
        set clock_pin [get_pins -quiet $name/CLK]
        if {$clock_pin eq "" || [get_pins -quiet $name/D] eq ""} {
            continue
        }
        # Each search frees the paths of the one before, so each slack is read at once.
        set slacks {}
        foreach {side through} [list max [list -through [get_pins $name/D]] max [list -from $clock_pin] \
                min [list -through [get_pins $name/D]]] {
            set paths [find_timing_paths -path_delay $side {*}$through -group_path_count 1]
            if {$paths ne ""} {
                lappend slacks [get_property [lindex $paths 0] slack]
            }
        }
        if {[llength $slacks] != 3} {
            continue
        }
        lassign $slacks in_slack out_slack hold_slack
        if {$in_slack >= $late_setup || $out_slack < 2 * $late_setup + 0.3 || $hold_slack < $late_setup + 0.3} {
            continue
        }
        set clock_net [get_full_name [get_nets -of_objects $clock_pin]]
        dict lappend groups $clock_net [list $name $clock_pin]
        puts [format "late clock for %s: input setup %.3f, output setup %.3f, input hold %.3f ns" \
            $name $in_slack $out_slack $hold_slack]
    }
    # The buffer is made in the database: insert_buffer stopped in the placer's legality check here
    # (SIGFPE in dpl::Opendp::pointOffMacro, R47), and detailed placement below places the new cell.
    set late_master [[ord::get_db] findMaster $late_buffer]
    dict for {clock_net registers} $groups {
        set x 0
        set y 0
        set buffer [odb::dbInst_create $block $late_master late_clock_$delayed]
        set buffered_net [odb::dbNet_create $block late_clock_net_$delayed]
        $buffered_net setSigType CLOCK
        foreach register $registers {
            set inst [$block findInst [lindex $register 0]]
            lassign [$inst getLocation] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
            set clock_iterm [$inst findITerm CLK]
            set source_net [$clock_iterm getNet]
            $clock_iterm disconnect
            $clock_iterm connect $buffered_net
        }
        [$buffer findITerm A] connect $source_net
        [$buffer findITerm X] connect $buffered_net
        set n [llength $registers]
        $buffer setLocation [expr {$x / $n}] [expr {$y / $n}]
        $buffer setPlacementStatus PLACED
        incr delayed
    }
    if {$delayed} {
        puts "late clock: $delayed buffers"
    }

    # Repair needs global routes of every net (on the routed database alone it stopped in the global router,
    # GRT-0703 and a crash in getPinGridPositions, R37), so the round routes globally as the global-route
    # stage does, then reads the corner parasitics over the estimates. Changed nets are estimated from
    # placement: design repair stops when it builds a buffer tree from a global route that misses a pin
    # (RSZ-0074), as on a database that an earlier round changed (EST-0026, E33) and, in the first round, on
    # W14's routed database (u_engine/u_normalizer/_0517_).
    foreach {layer adjustment} $::env(TOP_LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    # Cells added by an earlier round have no pin access yet.
    if {$round > 1} {
        pin_access
    }
    global_route -congestion_iterations $::env(TOP_GRT_ITERATIONS) -allow_congestion \
        -congestion_report_file $reports/eco_congestion.rpt
    estimate_parasitics -placement
    read_corner_parasitics $spef
    global_route -start_incremental

    # Nets with antenna diodes are repaired like any other. Holding them (from R37, since design repair split
    # 40 routed trunks for a fanout that counted their diodes) left 31 gap-trunk loads and their diodes at up
    # to 3.076 ns against the slew limit of 2.507 ns once the global-route stage put diodes on the trunks (R47).
    # Slew and capacitance first, then setup in functional mode with the test controls held as sign-off's
    # func mode holds them, then hold in every mode. Slew is repaired with a margin, since the antenna
    # rounds after this stage add diodes: one on a gap trunk that the round had left at the limit took its
    # load buffer to 2.649 ns against 2.507 ns (R45, sign-off S14).
    repair_design -slew_margin $slew_margin
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    # Sizing first, since a resized cell keeps its nets and their extracted parasitics. A pin swap or a new
    # buffer leaves its nets to the estimates until the next extraction: on one database a round read
    # +0.067 ns after 3 resized cells, a buffer and 9 pin swaps, and -0.203 ns once extracted (E30). Sizing
    # alone at a margin of 0.05 ns read +0.050 ns and -0.073 ns once extracted (E32), so it aims at 0.2 ns.
    set sizing_margin 0.2
    repair_timing -setup -setup_margin $sizing_margin -repair_tns 100 -sequence "sizeup"
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_timing -hold -hold_margin $hold_margin
    # Setup and hold repair change nets after the first design repair: R46 ended its round with one SRAM
    # address pin at 0.730 ns against its 0.595 ns limit (S16), so design repair runs again after them.
    repair_design -slew_margin $slew_margin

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
    write_db $::env(TOP_RESULTS)/eco_placed.odb

    # The incremental route writes its congestion report under a garbled name in the working folder, with
    # or without -congestion_report_file (R45 and R46 each left one in the checkout), so it runs from the
    # reports folder.
    set work_dir [pwd]
    cd $reports
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion_repaired.rpt
    cd $work_dir
    puts "round $round: [reroute_changed $before] nets to reroute"
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -droute_end_iter $::env(TOP_ROUTE_ITERATIONS)
    filler_placement $::env(TOP_FILL_CELLS)
    check_placement
    global_connect

    # Extracted aside (top_extract.tcl), since extraction in this session drops the router's patches, and
    # their wires then stopped the next round's routing on DRT-1010 (non-orthogonal wires at the SRAM pins).
    write_db $::env(TOP_RESULTS)/eco_round.odb
    set spef $::env(TOP_RESULTS)/eco_routed.spef
    exec env EXTRACT_ODB=$::env(TOP_RESULTS)/eco_round.odb EXTRACT_SPEF=$spef \
        openroad -no_init -exit -threads 4 $::env(PRX_ROOT)/flow/scripts/top_extract.tcl >@ stdout 2>@ stderr
    read_corner_parasitics $spef
    set setup_slack [func_slack max]
    set hold_slack [any_slack min]
    lassign [drv_count] slew_pins cap_pins
    puts [format "after round %d: setup WNS %.3f ns (func), hold WNS %.3f ns, %d slew and %d capacitance pins" \
        $round $setup_slack $hold_slack $slew_pins $cap_pins]
}
if {$round == 0} {
    puts "no timing round"
}

# The antenna rounds and the outputs run in a session of their own (top_eco_antenna.tcl): in this one, after
# the round's global routes, the first antenna round's routing pass stopped on DRT-0352 (congested guides).
if {$round == 0} {
    write_db $::env(TOP_RESULTS)/eco_routed.odb
} else {
    file rename -force $::env(TOP_RESULTS)/eco_round.odb $::env(TOP_RESULTS)/eco_routed.odb
}
