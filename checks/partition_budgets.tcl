# INPUTS
# Sign-off's netlists and parasitics of both levels, one corner and one mode a session.
set corner $::env(BUDGET_CORNER)
set mode $::env(BUDGET_MODE)
set scale [expr {[info exists ::env(BUDGET_SCALE)] ? double($::env(BUDGET_SCALE)) : 1.0}]
set extraction [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set top_netlist $::env(TOP_SIGNOFF)/layout/final.v
set top_spef $::env(TOP_SIGNOFF)/parasitics/$extraction.spef
set rx_netlist $::env(RX_SIGNOFF)/layout/final.v
set rx_spef $::env(RX_SIGNOFF)/parasitics/$extraction.spef
set top_sdc $::env(HANDOFF_DIR)/prx_top/prx_top_$mode.sdc
set rx_sdc $::env(HANDOFF_DIR)/prx_rx/prx_rx_$mode.sdc
foreach file [list $top_netlist $top_spef $rx_netlist $rx_spef $top_sdc $rx_sdc] {
    if {![file exists $file]} {
        error "missing input $file"
    }
}

# BUDGETS
# The partition's resolved SDC gives every port's delays, its clock period and
# its uncertainties. A line that sets a port delay and does not parse fails.
set budget {}
set uncertainty {}
set period ""
set source [open $rx_sdc]
foreach line [split [read $source] \n] {
    if {[regexp {^set_(input|output)_delay } $line]} {
        if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{clk\}\] -(min|max) .*\[get_ports \{(\S+)\}\]$} \
                $line -> direction value side port]} {
            error "$rx_sdc: cannot read: $line"
        }
        dict set budget $port $side $value
    } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) clk$} $line -> side value]} {
        dict set uncertainty $side $value
    } elseif {[regexp {^create_clock -name clk -period (\S+) } $line -> value]} {
        set period $value
    }
}
close $source
if {$period eq "" || [dict size $uncertainty] != 2 || ![dict size $budget]} {
    error "$rx_sdc: no clk period, uncertainty or port delay"
}

# DESIGN
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$extraction.lib
read_liberty $::env(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram.lib
read_verilog $rx_netlist
read_verilog $top_netlist
link_design prx_top

# CONSTRAINTS AND PARASITICS
# The SPEF follows the SDC, because a load set after it would be timed wrongly.
source /opt/signoff/sdc.tcl
read_sdc $top_sdc
read_spef $top_spef
set placements {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "prx_rx"} {
        lappend placements [get_full_name $cell]
    }
}
if {[llength $placements] != 4} {
    error "expected 4 placements of prx_rx, found [llength $placements]"
}
foreach placement $placements {
    read_spef -path $placement $rx_spef
}

# MEAN CLOCK ARRIVAL
# Over the active edges of every register in the placement, midway between early and late. The top's own
# registers, without the SRAMs, are reported beside them.
set arrivals [dict get [::clock_arrival::latencies RM_IHPSG13_2P_512x32_c2_bm_bist] clk]
foreach pin [dict keys $arrivals] {
    set owner top
    foreach placement $placements {
        if {[string first $placement/ [get_full_name $pin]] == 0} {
            set owner $placement
        }
    }
    dict lappend times $owner {*}[dict values [dict get $arrivals $pin]]
}
foreach owner [concat $placements top] {
    if {![dict exists $times $owner]} {
        error "no clk register in $owner"
    }
    set values [dict get $times $owner]
    dict set mean $owner [expr {[sta::time_sta_ui [tcl::mathop::+ {*}$values]] / [llength $values]}]
}

# PIN GROUPS
set groups {
    lane {adc_data*}
    strobes {rx_wake gate_start nco_reset}
    cfg_in {cfg_we cfg_addr* cfg_wdata*}
    cfg_rdata {cfg_rdata*}
    rst_n {rst_n}
    wave {wave_*}
    scan_in {scan_in* scan_en test_mode}
    scan_out {scan_out*}
}

proc group_of {port} {
    foreach {group patterns} $::groups {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                return $group
            }
        }
    }
    error "port $port is in no pin group"
}

# A pin property at one transition, or an empty string where the pin has no arrival or no path.
proc timed {pin property edge} {
    set value [get_property $pin ${property}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} {
        return $value
    }
    return ""
}

# The latest or earliest arrivals at both transitions.
proc arrivals {pin side} {
    set values {}
    foreach edge {rise fall} {
        set arrival [timed $pin arrival_$side $edge]
        if {$arrival ne ""} {
            lappend values $arrival
        }
    }
    return $values
}

# The slack comes from the worst path through the pin at each transition, because the graph's own slack at a
# pin leaves out part of the clock reconvergence credit that the path gets.
proc requireds {pin side} {
    set values {}
    foreach edge {rise fall} {
        set arrival [timed $pin arrival_$side $edge]
        if {$arrival eq ""} {
            continue
        }
        set slacks {}
        foreach end [find_timing_paths -path_delay $side -${edge}_through $pin -group_path_count 1 -endpoint_path_count 1] {
            lappend slacks [sta::time_sta_ui [$end slack]]
        }
        if {[llength $slacks]} {
            set slack [tcl::mathfunc::min {*}$slacks]
            lappend values [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
        }
    }
    return $values
}

# SHARES
# The top's share of an input is its latest and earliest arrival at the partition's first cells, counted from
# the placement's mean clock arrival, and it must lie within the input delays. The share of an output is what
# the top asks of the data at the partition's last cell, turned into an output delay, and it must lie within
# the output delays. Both count the partition's own short stub of wire as the top's.
set rows {}
foreach placement $placements {
    set origin [dict get $mean $placement]
    foreach pin [get_pins $placement/*] {
        set port [string range [get_full_name $pin] [string length $placement/] end]
        if {$port eq "clk"} {
            continue
        }
        set group [group_of $port]
        set inside {}
        set iterator [$pin connected_pin_iterator]
        while {[$iterator has_next]} {
            set other [$iterator next]
            if {[$other is_leaf] && [string first $placement/ [get_full_name $other]] == 0} {
                lappend inside $other
            }
        }
        $iterator finish
        set direction [get_property $pin direction]
        if {$direction eq "input"} {
            if {![llength $inside]} {
                lappend rows [list $placement $group $port unloaded]
                continue
            }
            set late {}
            set early {}
            foreach load $inside {
                lappend late {*}[arrivals $load max]
                lappend early {*}[arrivals $load min]
            }
            if {![llength $late]} {
                set status [expr {[sta::pin_sim_logic_value [lindex $inside 0]] in {0 1} ? "constant" : "untimed"}]
                lappend rows [list $placement $group $port $status]
                continue
            }
            set setup [expr {[tcl::mathfunc::max {*}$late] - $origin}]
            set hold [expr {[tcl::mathfunc::min {*}$early] - $origin}]
        } else {
            set drivers [lmap other $inside { if {![$other is_driver]} continue; set other }]
            if {[llength $drivers] != 1 || [llength $inside] != 1} {
                error "$placement/$port is not driven by one cell of its own"
            }
            set driver [lindex $drivers 0]
            set latest [requireds $driver max]
            set earliest [requireds $driver min]
            if {![llength $latest] || ![llength $earliest]} {
                set status [expr {[sta::pin_sim_logic_value $driver] in {0 1} ? "constant" : "untimed"}]
                lappend rows [list $placement $group $port $status]
                continue
            }
            set setup [expr {$period + $origin - [dict get $uncertainty setup] - [tcl::mathfunc::min {*}$latest]}]
            set hold [expr {$origin + [dict get $uncertainty hold] - [tcl::mathfunc::max {*}$earliest]}]
        }
        if {![dict exists $budget $port max] || ![dict exists $budget $port min]} {
            error "$placement/$port has no budget in $rx_sdc"
        }
        set max [expr {$scale * [dict get $budget $port max]}]
        set min [dict get $budget $port min]
        lappend rows [list $placement $group $port $direction $setup $max $hold $min]
    }
}

# REPORT
# One line per placement and pin group, with the pin that comes closest to each side of its budget. A pin
# without a load or on a constant is listed; a loaded pin that is not timed fails its group.
set out [open $::env(BUDGET_REPORT) w]
puts $out [format "clk mean arrival %s" [join [lmap owner [concat $placements top] {
    format "%s %.3f" $owner [dict get $mean $owner] }]]]
set failed 0
set missed {}
foreach placement $placements {
    foreach {group patterns} $groups {
        set worst_setup ""
        set worst_hold ""
        set listed {}
        set untimed 0
        foreach row $rows {
            if {[lindex $row 0] ne $placement || [lindex $row 1] ne $group} {
                continue
            }
            if {[llength $row] == 4} {
                lassign $row - - port status
                lappend listed $port:$status
                if {$status ni {unloaded constant}} {
                    set untimed 1
                }
                continue
            }
            lassign $row - - port direction setup max hold min
            if {$worst_setup eq "" || $max - $setup < [lindex $worst_setup 0]} {
                set worst_setup [list [expr {$max - $setup}] $port $setup $max]
            }
            if {$worst_hold eq "" || $hold - $min < [lindex $worst_hold 0]} {
                set worst_hold [list [expr {$hold - $min}] $port $hold $min]
            }
        }
        set listed [expr {[llength $listed] ? [join $listed ,] : "-"}]
        if {$worst_setup eq ""} {
            set verdict [expr {$untimed ? "MISS" : "NONE"}]
            puts $out [format "%s %s %s %s - - - - - - %s %s" $mode $corner $placement $group $verdict $listed]
        } else {
            lassign $worst_setup setup_margin setup_port setup max
            lassign $worst_hold hold_margin hold_port hold min
            set verdict [expr {$untimed || $setup_margin < 0.0 || $hold_margin < 0.0 ? "MISS" : "MET"}]
            puts $out [format "%s %s %s %s %s %.3f %.3f %s %.3f %.3f %s %s" $mode $corner $placement $group \
                $setup_port $setup $max $hold_port $hold $min $verdict $listed]
        }
        if {$verdict eq "MISS"} {
            set failed 1
            if {$worst_setup ne "" && $setup_margin < 0.0} {
                lappend missed [list $placement $group $setup_port]
            }
        }
    }
}
puts $out [expr {$failed ? "FAIL" : "PASS"}]
close $out

# PATHS
# With BUDGET_PATHS set, the worst setup path through the pin nearest its budget in each missed group is
# written there with its clock paths expanded. This only reports: the verdict above is already written.
if {[info exists ::env(BUDGET_PATHS)] && $::env(BUDGET_PATHS) ne ""} {
    set paths [open $::env(BUDGET_PATHS) w]
    puts $paths "$mode $corner: worst setup path of each missed group"
    close $paths
    foreach row $missed {
        lassign $row placement group port
        set paths [open $::env(BUDGET_PATHS) a]
        puts $paths "\n$placement $group $port"
        close $paths
        report_checks -path_delay max -through [get_pins $placement/$port] -format full_clock_expanded \
            -fields {fanout cap slew} -digits 3 >> $::env(BUDGET_PATHS)
    }
}
