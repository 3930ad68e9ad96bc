# LIBRARIES
# The SRAMs and partitions stay without Liberty. Activity spreads only from
# ports and registers, never across a cell's clock-to-output arcs, so the
# logic they feed would keep no activity of its own. Without arcs their
# outputs become start points, which take the simulated activity. Their
# input pin loads (20.7 fF at a partition clock pin, under 13 fF at an SRAM
# pin) are left out.
set level $::env(POWER_LEVEL)
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# ROUTED DATABASE
read_db $::env(POWER_DESIGN)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    puts "POWER ERROR: $::env(POWER_DESIGN) holds [$block getName], not $level"
    exit 1
}

# Names under a kept module have their slash escaped by the tree builder,
# while the extracted parasitics use the plain slash. They are renamed to
# match.
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
        $object rename $plain
    }
}

set ::env(SIGNOFF_MODE) func
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
set spef $::env(POWER_SPEF)
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# A driver without parasitics counts only when its net has a load. Unused
# outputs (spare SRAM ports, tree dummy loads, spare tie outputs) are not
# extracted and do not matter.
proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            incr loads
        }
    }
    return $loads
}

set loaded_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || ![net_loads $net]} {
        continue
    }
    if {[$net getFirstOutput] ne "NULL" || [llength [$net getBTerms]]} {
        incr loaded_nets
    }
}

# Drivers of one net may be listed in both sections of the report, so nets
# are counted once.
set unannotated_report $::env(POWER_OUT)/${level}_unannotated.txt
report_parasitic_annotation -report_unannotated > $unannotated_report
set missing {}
set report [open $unannotated_report]
foreach line [split [read $report] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [[sta::sta_to_db_pin $pin] getNet]
    } elseif {[$block findBTerm $name] ne "NULL"} {
        set net [[$block findBTerm $name] getNet]
    } else {
        puts "unannotated driver not found: $name"
        dict set missing $name 1
        continue
    }
    if {$net ne "NULL" && [net_loads $net]} {
        if {[dict size $missing] < 10 && ![dict exists $missing $net]} {
            puts "net without parasitics: [$net getName]"
        }
        dict set missing $net 1
    }
}
close $report
puts [format "PARASITICS %s loaded_nets %d unannotated_loaded %d spef %s" \
    $level $loaded_nets [dict size $missing] $spef]

# STANDARD CELLS
# Cells without signal pins (fill, decap, tap) are left out, and so are the
# SRAMs and partitions, since only standard-cell power is counted.
set cells {}
foreach inst [get_cells *] {
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {![string match sg13g2_* [$master getName]]} {
        continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals} {
        lappend cells $inst
    }
}
if {[llength $cells] == 0} {
    puts "POWER ERROR: no standard cells in $::env(POWER_DESIGN)"
    exit 1
}
set pins {}
foreach inst $cells {
    lappend pins {*}[get_pins -of_objects $inst]
}

# CLOCK TREE
# The tree is walked from each clock's source port through buffers,
# inverters and clock gates. Cells met before any gate are ahead of the
# gates, those after one are behind. Nets behind a gate are kept, so that a
# pin there which still has the SDC clock's activity can be caught.
set group_of {}
set gated_nets {}
set walk {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend walk [list [$bterm getNet] 0]
        }
    }
}
set seen {}
while {[llength $walk]} {
    set walk [lassign $walk item]
    lassign $item net gated
    if {[dict exists $seen $net]} {
        continue
    }
    dict set seen $net 1
    if {$gated} {
        dict set gated_nets $net 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set gate_output [$inst findITerm GCLK]
        if {$gate_output ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
            dict set group_of $inst clock_gates
            lappend walk [list [$gate_output getNet] 1]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            dict set group_of $inst [expr {$gated ? "clock_tree_behind_gates" : "clock_tree_ahead_of_gates"}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend walk [list [$output getNet] $gated]
                }
            }
        }
    }
}

# CELL GROUPS
# Named cells take their group from the first part of the name. The rest of
# the logic takes the group that most of its inputs come from, so that
# switching is charged to the registers that cause it.
if {$level eq "prx_rx"} {
    set name_groups {
        u_delay_line delay_line
        u_nco nco
        u_config configuration
        adc_sample pin_registers
        cfg_wdata_in pin_registers
        cfg_we_in pin_registers
        cfg_addr_in pin_registers
        cfg_rdata pin_registers
        wake_in pin_registers
        gate_in pin_registers
        nco_reset_in pin_registers
        root_enable root_enable
        wake_hold root_enable
        wake_delayed root_enable
        gate_delayed root_enable
        wake_pipe gated_branch
        gate_pipe gated_branch
        u_cordic gated_branch
        u_sample_align gated_branch
        u_mixer gated_branch
        u_product_align gated_branch
        u_cic gated_branch
        u_gate gated_branch
    }
    set port_group pin_registers
} else {
    set name_groups {
        u_engine engine
        g_bank banks
        g_pair bank_pair_gates
        pair_enable bank_pair_gates
        u_write_xbar write_crossbar
        u_read_xbar read_crossbar
        u_regs register_port
        u_frontend register_port
        u_sequencer sequencer
        u_result_stage result_stage
        u_rst_sync resets
        u_reg_rst_sync resets
        u_clk_reset_seen_sync resets
    }
    set port_group top_pins
}

# The delay line's row gates count with the delay line.
dict for {inst group} $group_of {
    if {$group eq "clock_gates" && [regexp {^\\?([A-Za-z_][A-Za-z0-9_]*)} [$inst getName] -> prefix]
            && $prefix eq "u_delay_line"} {
        dict set group_of $inst delay_line
    }
}

interp recursionlimit {} 20000
proc cell_group {inst} {
    global group_of name_groups port_group
    if {[dict exists $group_of $inst]} {
        return [dict get $group_of $inst]
    }
    if {[regexp {^\\?([A-Za-z_][A-Za-z0-9_]*)} [$inst getName] -> prefix] && [dict exists $name_groups $prefix]} {
        dict set group_of $inst [dict get $name_groups $prefix]
        return [dict get $name_groups $prefix]
    }
    dict set group_of $inst other
    set votes {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL"} {
            dict incr votes [cell_group [$driver getInst]]
        } elseif {[llength [[$iterm getNet] getBTerms]]} {
            dict incr votes $port_group
        }
    }
    set best other
    set best_votes 0
    dict for {group count} $votes {
        if {$count > $best_votes} {
            set best $group
            set best_votes $count
        }
    }
    dict set group_of $inst $best
    return $best
}

set cell_groups {}
foreach inst $cells {
    lappend cell_groups [cell_group [sta::sta_to_db_inst $inst]]
}

# CELL KINDS
# Tree cells by size, and the rest as gates, flops and logic, for the
# breakdown that the log prints beside each group.
set cell_kinds {}
foreach inst $cells group $cell_groups {
    set db_inst [sta::sta_to_db_inst $inst]
    set master [[$db_inst getMaster] getName]
    if {[string match clock_tree* $group]} {
        set kind $master
    } elseif {[$db_inst findITerm GCLK] ne "NULL"} {
        set kind gate
    } elseif {[regexp {dff|sdf|dfr|dll|dlh} $master]} {
        set kind flop
    } else {
        set kind logic
    }
    lappend cell_kinds $group:$kind
}

# ACTIVITY AND POWER
foreach {window vcd} $::env(POWER_VCDS) {
    foreach scope $::env(POWER_SCOPES) {
        read_vcd -scope $scope $vcd

        set simulated 0
        set free_clock 0
        set gated_default 0
        set other 0
        foreach pin $pins {
            switch -- [lindex [get_property $pin activity] 2] {
                vcd -
                constant {
                    incr simulated
                }
                clock {
                    set net [get_nets -quiet -of_objects $pin]
                    if {$net ne "" && [dict exists $gated_nets [sta::sta_to_db_net $net]]} {
                        incr gated_default
                    } else {
                        incr free_clock
                    }
                }
                default {
                    incr other
                }
            }
        }

        set total 0.0
        set group_power {}
        set group_cells {}
        set kind_power {}
        set kind_cells {}
        foreach inst $cells group $cell_groups kind $cell_kinds {
            set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
            dict set kind_power $kind [expr {$power + ([dict exists $kind_power $kind] ? [dict get $kind_power $kind] : 0.0)}]
            dict incr kind_cells $kind
            set total [expr {$total + $power}]
            if {[dict exists $group_power $group]} {
                set power [expr {$power + [dict get $group_power $group]}]
            }
            dict set group_power $group $power
            dict incr group_cells $group
        }
        set instance [lindex [split $scope /] end]
        puts [format "POWER %s %s %s stdcell_mw %.4f pins %d simulated %d free_clock %d gated_default %d other %d cells %d" \
            $level $instance $window [expr {$total * 1e3}] [llength $pins] $simulated $free_clock $gated_default \
            $other [llength $cells]]
        dict for {kind power} $kind_power {
            puts [format "DETAIL %s %s %s %s mw %.4f cells %d" $level $instance $window $kind [expr {$power * 1e3}] \
                [dict get $kind_cells $kind]]
        }
        dict for {group power} $group_power {
            puts [format "GROUP %s %s %s %s mw %.4f cells %d" $level $instance $window $group [expr {$power * 1e3}] \
                [dict get $group_cells $group]]
        }
    }
}
