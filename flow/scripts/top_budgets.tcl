# PARTITION PORT BUDGETS
# The top's flow times a partition through its view, whose check at a pin holds the partition's own path behind
# it. The specification's port budgets ask more: the top's share of an input, its latest arrival at the
# partition's first cells counted from the mean clock arrival at the partition's registers, must lie within the
# input delay that the partition was built with (checks/partition_budgets.tcl reads it on sign-off's layout).
# Each budgeted input pin of each placement therefore gets a max delay that makes its required time that share,
# less a margin, at the slow corner. The max delay replaces the pin's own check, which the partition's sign-off
# covers with its budgets; where the budget is the looser of the two, the max delay is one period, which gives
# the pin's own check.
#
# TOP_BUDGET_INPUTS lists pin patterns with their budgets in ns, as constraints/prx_rx.sdc sets them in
# functional mode. The mean arrival at a placement's registers is its clk pin's arrival plus the middle of the
# view's clock tree paths. The procedures share only ::partition_clock_arrival, the clk pins' arrivals.

proc partition_view_middle {libs} {
    foreach lib $libs {
        if {![string match prx_rx_*.lib [file tail $lib]]} {
            continue
        }
        set file [open $lib]
        set text [read $file]
        close $file
        if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $text -> early]
            || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $text -> late]} {
            error "no clock tree paths in $lib"
        }
        return [expr {($early + $late) / 2.0}]
    }
    error "no view of prx_rx among $libs"
}

# Sets the max delays and returns the number of pins that the budget tightened. The test controls are held at
# their functional value while the checks are read.
proc partition_input_budgets {budgets margin slow_libs} {
    set period [get_property [get_clocks clk] period]
    set middle [partition_view_middle $slow_libs]
    set placements {}
    foreach inst [get_cells *] {
        if {[get_property $inst ref_name] eq "prx_rx"} {
            lappend placements [get_full_name $inst]
        }
    }
    if {[llength $placements] != 4} {
        error "expected 4 placements of prx_rx, found [llength $placements]"
    }
    # Each pin first gets a max delay of 0, so that its required time gives the rest of its check.
    set pins {}
    foreach placement $placements {
        foreach {pattern budget} $budgets {
            set matched [get_pins -quiet $placement/$pattern]
            if {![llength $matched]} {
                error "no pin $placement/$pattern"
            }
            foreach pin $matched {
                lappend pins [list $pin $budget]
            }
        }
    }
    foreach item $pins {
        set_max_delay 0.0 -to [lindex $item 0]
    }
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    # All required times are read before any max delay changes, since each change times the design again.
    set set 0
    set loose 0
    set untimed 0
    set values {}
    foreach item $pins {
        lassign $item pin budget
        set ends [find_timing_paths -to $pin -path_delay max -group_path_count 1 -scenes slow]
        if {![llength $ends]} {
            # a pin on a constant, or without a clocked path, keeps the max delay of 0 and has no path to it
            incr untimed
            continue
        }
        set end [lindex $ends 0]
        set rest [sta::time_sta_ui [$end data_required_time]]
        set clock [sta::time_sta_ui [$end target_clk_delay]]
        dict set ::partition_clock_arrival [file dirname [get_full_name $pin]] $clock
        set value [expr {$clock + $middle + $budget - $margin - $rest}]
        # A max delay of one period gives the pin's own check.
        if {$value < $period} {
            incr set
        } else {
            set value $period
            incr loose
        }
        lappend values $pin $value
    }
    foreach {pin value} $values {
        set_max_delay $value -to $pin
    }
    # the worst budget slack of each placement
    set worst {}
    foreach {pin value} $values {
        set placement [file dirname [get_full_name $pin]]
        set end [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1 -scenes slow] 0]
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $worst $placement] || $slack < [lindex [dict get $worst $placement] 0]} {
            dict set worst $placement [list $slack [get_full_name $pin]]
        }
    }
    dict for {placement item} $worst {
        puts [format "partition input budgets: %s worst slack %.3f ns at %s" $placement {*}$item]
    }
    unset_case_analysis [get_ports {scan_en test_mode}]
    puts [format "partition input budgets: %d pins tightened, %d at their own check, %d without a path (margin %.3f ns)" \
        $set $loose $untimed $margin]
    return $set
}

# OUTPUTS
# The top's share of an output is what the top asks of the data at the partition's pin, turned into an output
# delay counted from the mean clock arrival at the partition's registers. A max delay from the pin (a start
# point of its own, at time 0) to the registers of clk gives the path after the pin a required time of that
# output delay, less a margin, minus the mean arrival, plus the setup uncertainty. The pin's own paths from
# the partition's clock keep their check. TOP_BUDGET_OUTPUTS lists pin patterns with their budgets in ns, as
# constraints/prx_rx.sdc sets them in functional mode. partition_input_budgets must run first: it reads the
# clk pins' arrivals.
proc partition_output_budgets {budgets margin slow_libs} {
    set middle [partition_view_middle $slow_libs]
    if {![info exists ::partition_clock_arrival] || [dict size $::partition_clock_arrival] != 4} {
        error "the partitions' clk arrivals are not known: run partition_input_budgets first"
    }
    set clk [get_clocks clk]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    # The setup uncertainty, from one path: its required time less the capture latency and the setup time.
    set uncertainty ""
    set pins {}
    dict for {placement clock} $::partition_clock_arrival {
        foreach {pattern budget} $budgets {
            set matched [get_pins -quiet $placement/$pattern]
            if {![llength $matched]} {
                error "no pin $placement/$pattern"
            }
            set value [expr {$budget - $margin - ($clock + $middle)}]
            foreach pin $matched {
                lappend pins $pin $value
            }
        }
    }
    # A partition pin is no start point of a path from the partition's clock, so each max delay draws STA-1554.
    suppress_message STA 1554
    foreach {pin value} $pins {
        set_max_delay 0.0 -from $pin -to $clk
    }
    foreach {pin value} $pins {
        set end [lindex [find_timing_paths -from $pin -path_delay max -group_path_count 1 -scenes slow] 0]
        if {$end ne ""} {
            set uncertainty [expr {[sta::time_sta_ui [$end target_clk_delay]] - [sta::time_sta_ui [$end margin]]
                - [sta::time_sta_ui [$end data_required_time]]}]
            break
        }
    }
    if {$uncertainty eq ""} {
        error "no path from a partition output to a register of clk"
    }
    foreach {pin value} $pins {
        set_max_delay [expr {$value + $uncertainty}] -from $pin -to $clk
    }
    unsuppress_message STA 1554
    set worst {}
    set timed 0
    foreach {pin value} $pins {
        set end [lindex [find_timing_paths -from $pin -path_delay max -group_path_count 1 -scenes slow] 0]
        if {$end eq ""} {
            continue
        }
        incr timed
        set placement [file dirname [get_full_name $pin]]
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $worst $placement] || $slack < [lindex [dict get $worst $placement] 0]} {
            dict set worst $placement [list $slack [get_full_name $pin]]
        }
    }
    dict for {placement item} $worst {
        puts [format "partition output budgets: %s worst slack %.3f ns at %s" $placement {*}$item]
    }
    unset_case_analysis [get_ports {scan_en test_mode}]
    puts [format "partition output budgets: %d of %d pins timed, uncertainty %.3f ns (margin %.3f ns)" \
        $timed [expr {[llength $pins] / 2}] $uncertainty $margin]
    return $timed
}
