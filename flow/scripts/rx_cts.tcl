source $::env(PROJECT_DIR)/flow/scripts/rx_common.tcl
load_stage $::env(RX_BUILD)/3_2_place.odb
set_routing_layers -signal $::env(RX_MIN_ROUTING_LAYER)-$::env(RX_MAX_ROUTING_LAYER) \
    -clock $::env(RX_MIN_ROUTING_LAYER)-$::env(RX_MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer $::env(RX_CTS_BUFFER)
set fanout $::env(RX_CTS_FANOUT)

# ROOT GATE
# The root gate goes beside the clock pin and the flop that drives its enable
# (through the inverter from synthesis) beside the gate. The gated branch then
# starts at the root, and the enable path stays a few microns long. Both are
# fixed before the tree is built.
set root_gate [$block findInst u_root_gate.u_cell]
if {$root_gate eq "NULL"} {
    error "no root clock gate u_root_gate.u_cell"
}
set core [$block getCoreArea]
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set inset [expr {10 * $dbu}]
set root_x [expr {min(max($pin_x, [$core xMin] + $inset), [$core xMax] - $inset)}]
set root_y [expr {min(max($pin_y, [$core yMin] + $inset), [$core yMax] - $inset)}]
set inward_x [expr {$root_x < ([$core xMin] + [$core xMax]) / 2 ? 1 : -1}]

set enable_cells {}
set iterm [$root_gate findITerm GATE]
while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        error "the root gate's enable has no driver"
    }
    set inst [$driver getInst]
    lappend enable_cells $inst
    if {[$inst findITerm CLK] ne "NULL"} {
        break
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL" || [llength $enable_cells] > 3} {
        error "the root gate's enable does not come from a flop through inverters: [$inst getName]"
    }
}

set offset 0
foreach inst [concat [list $root_gate] $enable_cells] {
    set x [expr {double($root_x + $inward_x * $offset) / $dbu}]
    place_inst -name [$inst getName] -location [list $x [expr {double($root_y) / $dbu}]]
    set offset [expr {$offset + [[$inst getMaster] getWidth] + 2 * $dbu}]
}
detailed_placement
foreach inst [concat [list $root_gate] $enable_cells] {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts [format "%s placed at (%.1f, %.1f)" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# TREE BUILDING
# A tree net drives at most RX_CTS_FANOUT loads. Each level splits its loads
# into equal counts along the longer side of their box, so all registers
# under one driver see the same number of levels.
proc clock_loads {net {keep {}}} {
    global dbu
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[get_full_name $pin] in $keep} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        lappend loads [list $pin [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    return $loads
}

proc split_loads {loads parts} {
    if {$parts <= 1} {
        return [list $loads]
    }
    set xs {}
    set ys {}
    foreach load $loads {
        lappend xs [lindex $load 1]
        lappend ys [lindex $load 2]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
    set first_parts [expr {$parts / 2}]
    set cut [expr {int(round([llength $loads] * double($first_parts) / $parts))}]
    return [concat [split_loads [lrange $sorted 0 $cut-1] $first_parts] \
        [split_loads [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

proc driver_location {net} {
    global block dbu
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set box [[$driver getInst] getBBox]
    } else {
        set box [[lindex [$net getBTerms] 0] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A load further than RX_CTS_WIRE_LIMIT from its driver gets repeaters on the
# way, to keep the edge sharp at the far end.
proc drive_loads {net pins location name} {
    global buffer
    lassign [driver_location $net] from_x from_y
    lassign $location to_x to_y
    set repeaters [expr {int((abs($to_x - $from_x) + abs($to_y - $from_y)) / $::env(RX_CTS_WIRE_LIMIT))}]
    set inst [insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $buffer \
        -location $location -buffer_name $name -net_name ${name}_net]
    set output [[[sta::sta_to_db_inst $inst] findITerm X] getNet]
    for {set repeater $repeaters} {$repeater >= 1} {incr repeater -1} {
        set share [expr {double($repeater) / ($repeaters + 1)}]
        set inst [insert_buffer -net [$net getName] -load_pins [get_pins [get_full_name $inst]/A] \
            -buffer_cell $buffer -location [list [expr {$from_x + $share * ($to_x - $from_x)}] \
            [expr {$from_y + $share * ($to_y - $from_y)}]] -buffer_name $name -net_name ${name}_net]
    }
    return $output
}

proc grow_tree {net name {keep {}}} {
    global fanout
    set loads [clock_loads $net $keep]
    set room [expr {$fanout - [llength $keep]}]
    set count [llength $loads]
    if {$count <= $room} {
        return
    }
    set size $fanout
    while {$room * $size < $count} {
        set size [expr {$size * $fanout}]
    }
    foreach group [split_loads $loads [expr {int(ceil(double($count) / $size))}]] {
        set pins {}
        set x 0.0
        set y 0.0
        foreach load $group {
            lappend pins [lindex $load 0]
            set x [expr {$x + [lindex $load 1] / [llength $group]}]
            set y [expr {$y + [lindex $load 2] / [llength $group]}]
        }
        grow_tree [drive_loads $net $pins [list $x $y] $name] $name
    }
}

proc next_net {inst} {
    foreach output {GCLK X} {
        set iterm [$inst findITerm $output]
        if {$iterm ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# GATED BRANCHES
# A clock gate drives one buffer beside it, which takes the whole branch,
# since the gate cell is too weak for more. The gates behind the root gate
# stay on that first buffer's net, so that their second gate stage starts
# early.
set clock_gates {}
foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] ne "NULL"} {
        lappend clock_gates $inst
    }
}
foreach gate $clock_gates {
    set net [[$gate findITerm GCLK] getNet]
    set pins {}
    foreach load [clock_loads $net] {
        lappend pins [lindex $load 0]
    }
    set box [$gate getBBox]
    set location [list [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    if {$gate eq $root_gate} {
        set branch_net [drive_loads $net $pins $location clkbuf_branch]
        continue
    }
    grow_tree [drive_loads $net $pins $location clkbuf_gate] clkbuf_gate
}
set inner_gates {}
foreach iterm [$branch_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] findITerm GCLK] ne "NULL"} {
        lappend inner_gates [[$iterm getInst] getName]/CLK
    }
}
grow_tree $branch_net clkbuf_branch $inner_gates

# UNGATED TREE
# The port's buffer drives the clock gates directly. The free-running
# registers hang from a subtree of their own, so that the delay that brings
# them level with the gated branches is inserted once, at its top.
set pins {}
foreach load [clock_loads [[$block findBTerm clk] getNet]] {
    lappend pins [lindex $load 0]
}
set location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu + 5}]]
set root_net [drive_loads [[$block findBTerm clk] getNet] $pins $location clkbuf_root]

set register_pins {}
set x 0.0
set y 0.0
foreach load [clock_loads $root_net] {
    set inst [sta::sta_to_db_inst [[lindex $load 0] instance]]
    if {[$inst findITerm GCLK] eq "NULL"} {
        lappend register_pins $load
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
    }
}
if {[llength $register_pins]} {
    set count [llength $register_pins]
    set free_net [drive_loads $root_net [lmap load $register_pins {lindex $load 0}] \
        [list [expr {$x / $count}] [expr {$y / $count}]] clkbuf_free]
    grow_tree $free_net clkbuf_free
}
grow_tree $root_net clkbuf_root [list [$root_gate getName]/CLK]

# BUFFER SIZES
# Each tree buffer takes the smallest size that drives its net within
# RX_CTS_EFFORT times its own input capacitance, leaves first, so that a
# buffer sees the sizes below it. The wire is estimated from the net's box.
proc input_capacitance {iterm} {
    global input_caps
    set master [[[$iterm getInst] getMaster] getName]
    set name $master/[[$iterm getMTerm] getName]
    if {![dict exists $input_caps $name]} {
        set pin [lindex [get_lib_pins -quiet $name] 0]
        dict set input_caps $name [expr {$pin eq "" ? 0.0 : [get_property $pin capacitance]}]
    }
    return [dict get $input_caps $name]
}

proc net_load {net} {
    global dbu
    set load 0.0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        if {[$iterm isInputSignal]} {
            set load [expr {$load + [input_capacitance $iterm]}]
        }
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    return [expr {$load + $::env(RX_CTS_WIRE_FACTOR) * $span * $::env(RX_CTS_WIRE_CAP)}]
}

proc tree_depths {} {
    global block
    set depths {}
    set walk [list [list [[$block findBTerm clk] getNet] 0]]
    while {[llength $walk]} {
        set walk [lassign $walk item]
        lassign $item net depth
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set output [next_net $inst]
            if {$output eq "NULL"} {
                continue
            }
            if {[regexp {^clk(buf|pad)} [$inst getName]]} {
                dict set depths $inst $depth
            }
            lappend walk [list $output [expr {$depth + 1}]]
        }
    }
    return $depths
}

proc size_tree {} {
    set resized 0
    set depths [tree_depths]
    foreach inst [lsort -command [list apply {{depths a b} {
            expr {[dict get $depths $b] - [dict get $depths $a]}}} $depths] [dict keys $depths]] {
        set load [net_load [[$inst findITerm X] getNet]]
        set chosen [lindex $::env(RX_CTS_SIZES) end]
        foreach size $::env(RX_CTS_SIZES) {
            if {$load <= $::env(RX_CTS_EFFORT) * [get_property [lindex [get_lib_pins $size/A] 0] capacitance]} {
                set chosen $size
                break
            }
        }
        if {[[$inst getMaster] getName] ne $chosen} {
            replace_cell [get_cells [$inst getName]] $chosen
            incr resized
        }
    }
    return $resized
}

set input_caps {}
puts "tree buffers resized: [size_tree]"

# BALANCING
# Arrivals are sign-off's own measure, midway between early and late, from the
# helper that the SDC sources. A subtree with a register more than
# RX_CTS_WINDOW before the latest one at the slow corner gets buffers in
# front, RX_CTS_PAD_STEP each, to bring its middle to the middle of the
# window. They go as high up the tree as the subtree's own latest register
# allows, but never ahead of a clock gate, so that they stop with the gated
# branch between pulses. Padding frees load from the driver above, so a few
# rounds settle it. Each round is legalized before it is measured, because a
# chain of pads starts on one spot and its wires only show once spread.
proc register_arrivals {corner} {
    set arrivals {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        dict set arrivals [get_full_name $pin] [expr {1e9 * [dict get $corners $corner]}]
    }
    return $arrivals
}

proc arrival_range {iterm} {
    global arrivals ranges
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $ranges $pin]} {
        return [dict get $ranges $pin]
    }
    set net [next_net [$iterm getInst]]
    if {$net eq "NULL"} {
        set time [dict get $arrivals [get_full_name [get_pins $pin]]]
        set range [list $time $time]
    } else {
        set early 1e9
        set late -1e9
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lassign [arrival_range $load] low high
                set early [expr {min($early, $low)}]
                set late [expr {max($late, $high)}]
            }
        }
        set range [list $early $late]
    }
    dict set ranges $pin $range
    return $range
}

proc pad_net {net} {
    global target window step buffer padding dbu
    set groups {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [arrival_range $iterm] early late
        if {$early >= $target - $window} {
            continue
        }
        set room [expr {int(floor(($target - $late) / $step + 0.25))}]
        set wanted [expr {int(round(($target - $window / 2 - ($early + $late) / 2) / $step))}]
        set stages [expr {min($room, $wanted)}]
        set gate [expr {[[$iterm getInst] findITerm GCLK] ne "NULL"}]
        if {$stages >= 1 && !$gate} {
            dict lappend groups $stages $iterm
        } elseif {[next_net [$iterm getInst]] ne "NULL"} {
            pad_net [next_net [$iterm getInst]]
        }
    }
    dict for {stages iterms} $groups {
        set pins {}
        set x 0.0
        set y 0.0
        foreach iterm $iterms {
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            lassign [[$iterm getInst] getLocation] ix iy
            set x [expr {$x + double($ix) / $dbu / [llength $iterms]}]
            set y [expr {$y + double($iy) / $dbu / [llength $iterms]}]
        }
        for {set stage 0} {$stage < $stages} {incr stage} {
            set inst [insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $::env(RX_CTS_PAD_BUFFER) \
                -location [list $x $y] -buffer_name clkpad -net_name clkpad_net]
            set pins [get_pins [get_full_name $inst]/A]
            incr padding
        }
    }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set window $::env(RX_CTS_WINDOW)
set step $::env(RX_CTS_PAD_STEP)
set arrivals [register_arrivals slow]
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
for {set round 1} {$round <= 6} {incr round} {
    set ranges {}
    set padding 0
    pad_net [[$block findBTerm clk] getNet]
    set resized [size_tree]
    detailed_placement
    estimate_parasitics -placement
    set arrivals [register_arrivals slow]
    puts [format "balancing round %d: %d buffers, %d resized, slow arrivals %.3f to %.3f ns" $round $padding $resized \
        [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
    if {$padding == 0} {
        break
    }
}
detailed_placement
estimate_parasitics -placement

# PORT BUDGETS
# Input and output delays count from the mean register arrival once the
# tree exists, so the constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/prx_rx.sdc
estimate_parasitics -placement
report_slack_summary "clock tree"

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $::env(RX_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(RX_HOLD_MARGIN) -setup_margin 0.0

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement
global_connect
estimate_parasitics -placement

# REPORTS
set reports $::env(RX_BUILD)/reports
file mkdir $reports
report_slack_summary "clock tree, repaired"
report_checks -path_delay max -scenes slow -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -format end
report_design_area
report_clock_latency -scenes slow > $reports/4_latency_slow.rpt
report_clock_latency -scenes fast > $reports/4_latency_fast.rpt
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout capacitance slew} \
    -format full_clock > $reports/4_setup_slow.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 > $reports/4_hold_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 > $reports/4_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_design_rules.rpt

# CLOCK TREE CHECKS
# Registers are grouped by the clock gates above them, inferred gates by
# their kind only. The stage fails on any pin over the Liberty fanout limit,
# or on a spread of arrivals over RX_CTS_MAX_SKEW at either corner.
proc gate_path {inst} {
    set gates {}
    set iterm [$inst findITerm CLK]
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            set name [regsub -all {\\?\[[0-9]+\\?\]} [$inst getName] {[*]}]
            if {[regexp {^_[0-9]+_$} $name]} {
                set name inferred
            }
            set gates [linsert $gates 0 $name]
            set iterm [$inst findITerm CLK]
        } else {
            set iterm [$inst findITerm A]
        }
    }
    return [expr {[llength $gates] ? [join $gates " > "] : "ungated"}]
}

set failures {}
set overloaded [sta::max_fanout_violation_count]
if {$overloaded} {
    lappend failures "$overloaded pins over the Liberty fanout limit"
}

set groups {}
set all {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set group [gate_path [sta::sta_to_db_inst [$pin instance]]]
    foreach corner {slow fast} {
        set time [expr {1e9 * [dict get $corners $corner]}]
        dict lappend groups [list $group $corner] $time
        dict lappend all $corner $time
    }
}
set lines [list [format "%-50s %9s  %-23s  %-23s" group registers "slow min/mean/max ns" "fast min/mean/max ns"]]
foreach group [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]] {
    set line [format "%-50s %9d" $group [llength [dict get $groups [list $group slow]]]]
    foreach corner {slow fast} {
        set times [dict get $groups [list $group $corner]]
        append line [format "  %.3f %.3f %.3f      " [tcl::mathfunc::min {*}$times] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
    }
    lappend lines $line
}
foreach corner {slow fast} {
    set times [dict get $all $corner]
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    lappend lines [format "%s: %d registers, insertion %.3f to %.3f ns, skew %.3f ns" $corner [llength $times] \
        $early $late [expr {$late - $early}]]
    if {$late - $early > $::env(RX_CTS_MAX_SKEW)} {
        lappend failures [format "skew %.3f ns at %s over %s ns" [expr {$late - $early}] $corner $::env(RX_CTS_MAX_SKEW)]
    }
}
set sizes {}
foreach cell [get_cells -quiet {clkbuf_* clkpad*}] {
    dict incr sizes [[[sta::sta_to_db_inst $cell] getMaster] getName]
}
lappend lines "clock tree cells: [llength [get_cells -quiet {clkbuf_* clkpad*}]] ([join [lmap {size count} $sizes {format "%d %s" $count $size}] {, }])"
set report [open $reports/4_clock_tree.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[llength $failures]} {
    error "clock tree: [join $failures {, }]"
}

save_stage $::env(RX_BUILD)/4_cts.odb
