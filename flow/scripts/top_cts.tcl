source $::env(PRX_ROOT)/flow/scripts/top_load.tcl
data_slew_target

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(TOP_REPORTS)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# HELPERS
# Settings beyond the make rule's come from the environment, or else their default here.
proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc pin_xy {iterm} {
    set box [$iterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [pin_xy $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# FLOORPLAN
# banks
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set bank_box [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    if {![regexp {bank\D*(\d+)} [$inst getName] -> bank]} {
        error "no bank index in [$inst getName]"
    }
    set box [$inst getBBox]
    dict lappend bank_box $bank [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
if {[dict size $bank_box] != 8} {
    error "found [dict size $bank_box] banks, expected 8"
}

proc bank_edge {bank edge} {
    set index [dict get {left 0 bottom 1 right 2 top 3} $edge]
    set values [lmap box [dict get $::bank_box $bank] {lindex $box $index}]
    return [tcl::mathfunc::[expr {$edge in {left bottom} ? "min" : "max"}] {*}$values]
}

set column_x0 [tcl::mathfunc::min {*}[lmap bank [dict keys $bank_box] {bank_edge $bank left}]]
set column_x1 [tcl::mathfunc::max {*}[lmap bank [dict keys $bank_box] {bank_edge $bank right}]]
set column_y0 [tcl::mathfunc::min {*}[lmap bank [dict keys $bank_box] {bank_edge $bank bottom}]]

# pair channels and engine band
set channel_y [dict create]
for {set pair 0} {$pair < 4} {incr pair} {
    dict set channel_y $pair [list [bank_edge [expr {2 * $pair + 1}] top] [bank_edge [expr {2 * $pair}] bottom]]
}
set engine_y0 [bank_edge 4 top]
set engine_y1 [bank_edge 3 bottom]

proc channel_centre {pair} {
    return [expr {[tcl::mathop::+ {*}[dict get $::channel_y $pair]] / 2.0}]
}

proc channel_at {y} {
    dict for {pair span} $::channel_y {
        if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
            return $pair
        }
    }
    return ""
}

# die centre and south band
set core [$block getCoreArea]
set core_y0 [um [$core yMin]]
set centre_x [expr {([um [$core xMin]] + [um [$core xMax]]) / 2.0}]
set centre_y [expr {([um [$core yMin]] + [um [$core yMax]]) / 2.0}]
set south_band_y [expr {($core_y0 + $column_y0) / 2.0}]

# side gaps
set partition_edge [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "prx_rx"} {
        set box [$inst getBBox]
        if {[um [$box xMax]] < $column_x0} {
            dict lappend partition_edge west [um [$box xMax]]
        } else {
            dict lappend partition_edge east [um [$box xMin]]
        }
    }
}
set gap_x [dict create \
    west [expr {([tcl::mathfunc::max {*}[dict get $partition_edge west]] + $column_x0) / 2.0}] \
    east [expr {($column_x1 + [tcl::mathfunc::min {*}[dict get $partition_edge east]]) / 2.0}]]
set column_edge_x [dict create west [expr {$column_x0 + 12.0}] east [expr {$column_x1 - 12.0}]]

# rows
# The side gaps have no rows beside the partitions. Every buffer goes to the nearest point of a row.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc rowless_span {x} {
    set spans {}
    foreach row $::rows {
        lassign $row x0 y0 x1 y1
        if {$x0 <= $x && $x <= $x1} {
            lappend spans [list $y0 $y1]
        }
    }
    set spans [lsort -real -index 0 $spans]
    set widest {0 0}
    set top [lindex $spans 0 1]
    foreach span $spans {
        lassign $span y0 y1
        if {$y0 - $top > [lindex $widest 1] - [lindex $widest 0]} {
            set widest [list $top $y0]
        }
        set top [expr {max($top, $y1)}]
    }
    return $widest
}

proc snap {x y} {
    set best {}
    set best_distance 1e12
    foreach row $::rows {
        lassign $row x0 y0 x1 y1
        set row_x [expr {min(max($x, $x0 + 5.0), $x1 - 5.0)}]
        set row_y [expr {min(max($y, $y0), $y1)}]
        set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $row_x $row_y]
        }
    }
    return $best
}

# NETLIST QUERIES
proc is_gate {inst} {
    return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc gate_output {inst} {
    return [[$inst findITerm GCLK] getNet]
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

# gate depth
# A gate and the fanout-8 levels behind it, nested gates included. Gates of equal depth share a tap.
set gate_depths [dict create]
proc gate_depth {gate} {
    if {[dict exists $::gate_depths $gate]} {
        return [dict get $::gate_depths $gate]
    }
    set registers 0
    set depth 0
    foreach iterm [loads [gate_output $gate]] {
        set inst [$iterm getInst]
        if {[is_gate $inst]} {
            set depth [expr {max($depth, [gate_depth $inst])}]
        } else {
            incr registers
        }
    }
    set levels [expr {$registers <= 1 ? 0 : int(ceil(log($registers) / log($::fanout_limit) - 1e-9))}]
    dict set ::gate_depths $gate [expr {1 + max($depth, $levels)}]
    return [dict get $::gate_depths $gate]
}

# TREE BUILDING
# A node is {name x y children kind offset}, and a child is a node or a sink's ITerm. Each node becomes a
# buffer that drives its children. The input of a tap or point node is a delay point for balancing, and the
# tree builder makes the tree below a tap.
set fanout_limit $::env(TOP_CTS_CLUSTER_SIZE)
set buffer_cell $::env(TOP_CTS_BUFFERS)
set trunk_spacing [setting TOP_CTS_TRUNK_SPACING 350]
set tap_span [setting TOP_CTS_TAP_SPAN 400]
set clock_buffers {}
set trunk_nets {}
set delay_points [dict create]
set tree_nets {}

proc add_buffer {net inputs x y name cell} {
    lassign [snap $x $y] x y
    set pins [lmap iterm $inputs {sta_pin $iterm}]
    set count [llength $::clock_buffers]
    set options [list -buffer_cell $cell -location [list $x $y] -buffer_name ${name}_$count -net_name ${name}_$count]
    if {[llength $pins] > 1} {
        lappend options -net [$net getName]
    }
    insert_buffer -load_pins $pins {*}$options
    set inst [[[[lindex $inputs 0] getNet] getFirstOutput] getInst]
    # The tree builder skips any net that a buffer of its own kind already drives.
    $inst setSourceType NETLIST
    lappend ::clock_buffers $inst
    return [$inst findITerm A]
}

# repeaters along the child's column, then the parent's row
proc repeat {net input from to name} {
    lassign $from x0 y0
    lassign $to x1 y1
    set rise [expr {abs($y1 - $y0)}]
    set length [expr {abs($x1 - $x0) + $rise}]
    set count [expr {int(ceil($length / $::trunk_spacing - 1e-9))}]
    for {set step 1} {$step < $count} {incr step} {
        set walk [expr {$length * $step / $count}]
        if {$walk <= $rise} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? $walk : -$walk)}]
        } else {
            set y $y1
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($walk - $rise)}]
        }
        set input [add_buffer $net [list $input] $x $y $name $::buffer_cell]
        lappend ::trunk_nets [[[$input getInst] findITerm X] getNet]
    }
    return $input
}

proc build {net node} {
    lassign $node name x y children kind offset
    lassign [snap $x $y] x y
    set inputs {}
    foreach child $children {
        if {[llength $child] == 6} {
            set input [build $net $child]
            lassign [snap {*}[lrange $child 1 2]] child_x child_y
        } elseif {$kind eq "tap"} {
            lappend inputs $child
            continue
        } else {
            set input $child
            lassign [pin_xy $child] child_x child_y
        }
        lappend inputs [repeat $net $input [list $child_x $child_y] [list $x $y] $name]
    }
    set input [add_buffer $net $inputs $x $y $name $::buffer_cell]
    set output [[[$input getInst] findITerm X] getNet]
    if {$kind in {tap point}} {
        dict set ::delay_points $input $offset
    }
    if {$kind eq "tap" && [llength $children] > $::fanout_limit} {
        lappend ::tree_nets [$output getName]
    } else {
        lappend ::trunk_nets $output
    }
    return $input
}

proc span {iterms} {
    set xs [lmap iterm $iterms {lindex [pin_xy $iterm] 0}]
    set ys [lmap iterm $iterms {lindex [pin_xy $iterm] 1}]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# two halves across the longer side
proc halves {iterms} {
    lassign [span $iterms] width height
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed [lmap iterm $iterms {list [lindex [pin_xy $iterm] $axis] $iterm}]
    set sorted [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# registers halved until each part fits the tap span
proc clusters {iterms} {
    if {[llength $iterms] <= $::fanout_limit || [tcl::mathfunc::max {*}[span $iterms]] <= $::tap_span} {
        return [list $iterms]
    }
    return [concat {*}[lmap part [halves $iterms] {clusters $part}]]
}

# taps by kind and gate depth
proc group_nodes {iterms name} {
    set groups [dict create]
    foreach iterm $iterms {
        set inst [$iterm getInst]
        if {[is_gate $inst]} {
            dict lappend groups gate[gate_depth $inst] $iterm
        } else {
            dict lappend groups registers $iterm
        }
    }
    set children {}
    dict for {kind members} $groups {
        if {[llength $members] == 1} {
            lappend children [lindex $members 0]
            continue
        }
        set parts [expr {$kind eq "registers" ? [clusters $members] : [list $members]}]
        set taps [lmap part $parts {list ${name}_$kind {*}[centroid $part] $part tap 0.0}]
        if {[llength $taps] == 1} {
            lappend children {*}$taps
        } else {
            # The parts share a node, where the delay that they all need goes.
            lappend children [list ${name}_$kind {*}[centroid $members] $taps point 0.0]
        }
    }
    return $children
}

# CLOCK GATES
set gates {}
foreach inst [$block getInsts] {
    if {[is_gate $inst]} {
        lappend gates $inst
        gate_depth $inst
    }
}
# The SRAM clock pins leave their pair's gate until the tree behind it is built, so that they can be
# scheduled on their own.
set sram_pins [dict create]
foreach gate $gates {
    foreach iterm [loads [gate_output $gate]] {
        if {[[[$iterm getInst] getMaster] getName] eq $sram_master} {
            dict lappend sram_pins $gate $iterm
            $iterm disconnect
        }
    }
}
if {[dict size $sram_pins] != 4 || [llength [concat {*}[dict values $sram_pins]]] != 32} {
    error "expected 32 SRAM clock pins behind 4 pair gates"
}

# A register of a pair outside its channel leaves too, or its leaf net would cross an SRAM.
set strays [dict create]
dict for {gate pins} $sram_pins {
    set pair [channel_at [lindex [pin_xy [$gate findITerm GCLK]] 1]]
    if {$pair eq ""} {
        error "pair gate [$gate getName] lies outside every pair channel"
    }
    set span [dict get $channel_y $pair]
    foreach iterm [loads [gate_output $gate]] {
        set y [lindex [pin_xy $iterm] 1]
        if {$y < [lindex $span 0] || $y > [lindex $span 1]} {
            dict lappend strays $gate $iterm
            $iterm disconnect
        }
    }
}

# gate buffers
# Each gate drives one buffer beside it, because sg13g2_slgcp_1 reaches 150 ps of slew at about 20 fF.
set gate_buffer_cell [setting TOP_CTS_GATE_BUFFER sg13g2_buf_8]
set gate_buffers [dict create]
foreach gate $gates {
    set net [gate_output $gate]
    set members [loads $net]
    if {$members eq ""} {
        continue
    }
    lassign [pin_xy [$gate findITerm GCLK]] x y
    set input [add_buffer $net $members $x $y gate_buffer $gate_buffer_cell]
    dict set gate_buffers $gate $input
    dict set delay_points $input 0.0
    set output [[[$input getInst] findITerm X] getNet]
    if {[lsearch -exact [lmap iterm $members {is_gate [$iterm getInst]}] 1] >= 0} {
        # nested gates
        set name [string map {/ _ \\ "" [ "" ] "" . _} [$gate getName]]
        build $output [list ${name}_fan $x $y [group_nodes $members $name] trunk 0.0]
    } elseif {[llength $members] > $fanout_limit} {
        lappend tree_nets [$output getName]
    }
}

# CLK SINKS
set clk_net [[$block findBTerm clk] getNet]
set partition_pins [dict create]
set pair_gates [dict create]
set engine_loads [dict create]
set channel_flops [dict create]
foreach iterm [loads $clk_net] {
    set inst [$iterm getInst]
    lassign [pin_xy $iterm] x y
    set side [expr {$x < $centre_x ? "west" : "east"}]
    set pair [channel_at $y]
    if {[[$inst getMaster] getName] eq "prx_rx"} {
        dict set partition_pins $side [expr {$y > $centre_y ? "north" : "south"}] $iterm
    } elseif {[dict exists $sram_pins $inst]} {
        dict set pair_gates $pair $iterm
    } elseif {$y >= $engine_y0 && $y <= $engine_y1} {
        dict lappend engine_loads $side $iterm
    } elseif {$pair ne "" && ![is_gate $inst]} {
        dict lappend channel_flops $pair $iterm
    } else {
        error "clock sink [$inst getName] at $x $y lies outside the engine band and the pair channels"
    }
}
set partition_count [llength [concat [dict values [dict get $partition_pins west]] [dict values [dict get $partition_pins east]]]]
if {[dict size $pair_gates] != 4 || $partition_count != 4} {
    error "found [dict size $pair_gates] pair gates and $partition_count partition clock pins on clk, expected 4 each"
}

# PARTITION VIEW
proc view_tree_paths {libs} {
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
        return [list $early $late]
    }
    error "no view of prx_rx among $libs"
}
set view_paths [dict create slow [view_tree_paths $env(TOP_SLOW_LIBS)] fast [view_tree_paths $env(TOP_FAST_LIBS)]]
set view_middle [expr {[tcl::mathop::+ {*}[dict get $view_paths slow]] / 2.0}]

# TRUNK
# The column blocks Metal2 and Metal4 over its SRAMs. The trunk therefore runs along the south band, splits on
# the centre line and climbs both side gaps to the die's centre height, where each side feeds its partitions,
# its half of the engine band and, on the side nearer the pair gates, arms up and down to the pairs.
proc pair_node {pair} {
    set gate_pin [dict get $::pair_gates $pair]
    lassign [pin_xy $gate_pin] x y
    set children [list $gate_pin]
    # channel flops, such as the gate's enable
    if {[dict exists $::channel_flops $pair]} {
        set flops [dict get $::channel_flops $pair]
        lappend children [list pair${pair}_flops {*}[centroid $flops] $flops point 0.0]
    }
    return [list pair$pair $x $y $children trunk 0.0]
}

proc side_tree {side} {
    set column_x [dict get $::column_edge_x $side]
    set gap [dict get $::gap_x $side]
    set other [dict get $::column_edge_x [expr {$side eq "west" ? "east" : "west"}]]
    lassign [rowless_span $gap] rowless_y0 rowless_y1
    set pairs {}
    dict for {pair gate_pin} $::pair_gates {
        set x [lindex [pin_xy $gate_pin] 0]
        if {abs($x - $column_x) <= abs($x - $other)} {
            lappend pairs $pair
        }
    }

    # partitions and arms
    set children {}
    foreach {half y beyond} [list north [expr {$::engine_y1 - 12.0}] [expr {$rowless_y1 + 12.0}] \
        south [expr {$::engine_y0 + 12.0}] [expr {$rowless_y0 - 12.0}]] {
        set pin [dict get $::partition_pins $side $half]
        set half_children [list [list rx_${side}_$half $column_x $y [list $pin] point \
            [expr {$::view_middle + $::env(TOP_PARTITION_CLOCK_LEAD)}]]]
        set order {}
        foreach pair $pairs {
            set distance [expr {[channel_centre $pair] - $::centre_y}]
            if {($half eq "north") == ($distance > 0)} {
                lappend order [list $pair [expr {abs($distance)}]]
            }
        }
        set arm {}
        foreach entry [lsort -real -index 1 $order] {
            set pair [lindex $entry 0]
            set centre [channel_centre $pair]
            set node [list arm_${side}_$pair $column_x $centre [list [pair_node $pair]] trunk 0.0]
            if {$arm eq ""} {
                set arm $node
                continue
            }
            # back to the gap past its rowless stretch
            if {($half eq "north" && $centre > $rowless_y1) || ($half eq "south" && $centre < $rowless_y0)} {
                set node [list gap_${side}_$pair $gap $beyond [list $node] trunk 0.0]
            }
            lassign $arm name arm_x arm_y arm_children kind offset
            set arm [list $name $arm_x $arm_y [concat $arm_children [list $node]] $kind $offset]
        }
        if {$arm ne ""} {
            lappend half_children $arm
        }
        lappend children [list ${side}_$half $column_x $y $half_children trunk 0.0]
    }

    # engine band
    if {[dict exists $::engine_loads $side]} {
        set engine [group_nodes [dict get $::engine_loads $side] engine_$side]
        lappend children [list engine_$side $column_x $::centre_y $engine trunk 0.0]
    }

    # climb
    set node [list top_$side $column_x $::centre_y $children trunk 0.0]
    set stops [list [list $column_x [expr {$::engine_y0 + 12.0}]]]
    foreach pair [dict keys $::channel_y] {
        set centre [channel_centre $pair]
        if {$centre > $rowless_y0 && $centre < $::engine_y0} {
            lappend stops [list $column_x $centre]
        }
    }
    lappend stops [list $gap [expr {$rowless_y0 - 12.0}]] [list $gap $::south_band_y]
    foreach stop [lsort -real -decreasing -index 1 $stops] {
        set node [list climb_$side {*}$stop [list $node] trunk 0.0]
    }
    return $node
}

set clk_port [[$block findBTerm clk] getBBox]
set clk_x [um [expr {([$clk_port xMin] + [$clk_port xMax]) / 2}]]
set split [list clk_split $centre_x $south_band_y [list [side_tree west] [side_tree east]] trunk 0.0]
build $clk_net [list clk_root $clk_x $core_y0 [list $split] trunk 0.0]

# REG_CLK
set reg_net [[$block findBTerm reg_clk] getNet]
set reg_port [[$block findBTerm reg_clk] getBBox]
set reg_members [loads $reg_net]
set reg_top [list reg_clk_top {*}[centroid $reg_members] [group_nodes $reg_members reg_clk] trunk 0.0]
build $reg_net [list reg_clk_root [um [$reg_port xMin]] [um [$reg_port yMin]] [list $reg_top] trunk 0.0]
puts "[llength $clock_buffers] trunk, tap and gate buffers, [dict size $delay_points] delay points,\
    [llength $tree_nets] nets for the tree builder"

# LEAF TREES
detailed_placement
foreach inst $clock_buffers {
    $inst setPlacementStatus FIRM
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_enable -apply_ndr none \
    -buf_list $env(TOP_CTS_BUFFERS) \
    -sink_clustering_size $env(TOP_CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $env(TOP_CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $env(TOP_CTS_BUF_DISTANCE)
report_cts
detailed_placement

# SRAM CLOCKS
# Behind each pair gate a branch for the registers, a feed for the SRAMs with a buffer per macro column, and a
# branch for stray registers round the SRAMs along the column's edge.
set sram_early [setting TOP_CTS_SRAM_EARLY 0.20]
dict for {gate pins} $sram_pins {
    set input [dict get $gate_buffers $gate]
    set net [[[$input getInst] findITerm X] getNet]
    lassign [pin_xy $input] x y
    build $net [list pair_registers $x $y [loads $net] point 0.0]
    set columns [dict create]
    foreach pin $pins {
        $pin connect $net
        set column [expr {[lindex [pin_xy $pin] 0] < ($column_x0 + $column_x1) / 2.0 ? "i" : "q"}]
        dict lappend columns $column $pin
    }
    set children {}
    dict for {column members} $columns {
        lappend children [list sram_$column {*}[centroid $members] $members trunk 0.0]
    }
    build $net [list sram_feed {*}[centroid $pins] $children point $sram_early]

    # strays
    if {[dict exists $strays $gate]} {
        set members [dict get $strays $gate]
        foreach iterm $members {
            $iterm connect $net
        }
        lassign [centroid $members] stray_x stray_y
        set side [expr {$stray_x < $centre_x ? "west" : "east"}]
        set edge [dict get $column_edge_x $side]
        set stray [list pair_stray $stray_x $stray_y $members point 0.0]
        set along [list stray_edge $edge $stray_y [list $stray] trunk 0.0]
        build $net [list stray_channel $edge $y [list $along] trunk 0.0]
    }
}

# CLOCK SLEW AND FANOUT
# The builder's last levels can leave a star of several hundred microns. A net over the slew limit at the slow
# corner or over the fanout limit is split in halves, or gets a strong buffer beside a weak driver, or a
# repeater half way to its worst load. Balancing absorbs the extra level.
proc clock_nets {} {
    set found {}
    set frontier [list [[$::block findBTerm clk] getNet] [[$::block findBTerm reg_clk] getNet]]
    while {$frontier ne ""} {
        set next {}
        foreach net $frontier {
            lappend found $net
            foreach iterm [loads $net] {
                set inst [$iterm getInst]
                if {[is_buffer $inst] || ([is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
                    set output [[$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "X"}]] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                }
            }
        }
        set frontier $next
    }
    return $found
}

proc worst_load_slew {net} {
    set worst 0.0
    foreach iterm [loads $net] {
        set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
    }
    return $worst
}

# A port drives only the root buffer beside it.
proc over_limits {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set found {}
    foreach net [clock_nets] {
        if {[$net getFirstOutput] ne "NULL"
            && ([llength [loads $net]] > $::fanout_limit || [worst_load_slew $net] > $::slew_limit)} {
            lappend found $net
        }
    }
    return $found
}

set_propagated_clock [all_clocks]
set slew_limit [setting TOP_CTS_SLEW_LIMIT 0.130]
for {set pass 0} {$pass < [setting TOP_CTS_SLEW_PASSES 4]} {incr pass} {
    set nets [over_limits]
    if {$nets eq ""} {
        break
    }
    foreach net $nets {
        set members [loads $net]
        set slew [worst_load_slew $net]
        set driver [$net getFirstOutput]
        # halves, boost or repeater
        if {[llength $members] >= 4} {
            foreach part [halves $members] {
                add_buffer $net $part {*}[centroid $part] clock_split $buffer_cell
            }
        } elseif {[[[$driver getInst] getMaster] getName] ne $buffer_cell} {
            add_buffer $net $members {*}[pin_xy $driver] clock_boost $buffer_cell
        } else {
            set worst [lindex [lsort -real -index 0 -decreasing \
                [lmap iterm $members {list [get_property [sta_pin $iterm] slew_max] $iterm}]] 0 1]
            lassign [pin_xy $driver] x0 y0
            lassign [pin_xy $worst] x1 y1
            add_buffer $net [list $worst] [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] clock_repeat $buffer_cell
        }
        puts [format "clock net %s: %d loads, worst slew %.3f ns, repaired" [$net getName] [llength $members] $slew]
    }
}
set nets [over_limits]
if {$nets ne ""} {
    error "[llength $nets] clock nets over the slew limit of $slew_limit ns or the fanout limit of $fanout_limit,\
        [lmap net [lrange $nets 0 4] {$net getName}]"
}

# BALANCE
# The registers behind a delay point, up to the next point, form its group. Its value is its mean arrival at
# the slow corner plus the point's offset, which is the view's middle clock tree path and the lead
# (TOP_PARTITION_CLOCK_LEAD) for a partition pin and the early schedule for the SRAMs. Delay buffers go in front of the points, nearest the root first, until each
# value meets the latest one. A buffer adds about the step, and each round measures again.
source /opt/signoff/sdc.tcl
set delay_cell [setting TOP_CTS_DELAY_CELL sg13g2_buf_4]
set delay_step 0.17           ;# ns, sg13g2_buf_4 at the slow corner
set trim_step 0.035           ;# ns saved by sg13g2_buf_16 in its place

# delay buffers in front of a point, nearest first
proc delay_chain {point} {
    set chain {}
    set input $point
    while {[set driver [[$input getNet] getFirstOutput]] ne "NULL"
        && [string match clock_delay_* [[$driver getInst] getName]]} {
        lappend chain [$driver getInst]
        set input [[$driver getInst] findITerm A]
    }
    return $chain
}

proc point_chain {net} {
    set name [$net getName]
    if {[dict exists $::chains $name]} {
        return [dict get $::chains $name]
    }
    set found {}
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set input [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
        set found [point_chain [$input getNet]]
        if {[dict exists $::delay_points $input]} {
            lappend found $input
        }
    }
    dict set ::chains $name $found
    return $found
}

# groups as {point {chain {corner arrivals}}}
proc measure_groups {clock} {
    set ::chains [dict create]
    estimate_parasitics -placement
    set groups [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
        set chain [point_chain [[sta::sta_to_db_pin $pin] getNet]]
        if {$chain eq ""} {
            error "[get_full_name $pin] has no delay point on its clock path"
        }
        set point [lindex $chain end]
        if {![dict exists $groups $point]} {
            dict set groups $point [list $chain {}]
        }
        lassign [dict get $groups $point] chain arrivals
        dict for {corner time} $corners {
            dict lappend arrivals $corner [sta::time_sta_ui $time]
        }
        dict set groups $point [list $chain $arrivals]
    }
    return $groups
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc balance {clock} {
    set target ""
    for {set round 0} {$round < 6} {incr round} {
        set groups [measure_groups $clock]
        set values [dict create]
        dict for {point group} $groups {
            set slow [dict get [lindex $group 1] slow]
            dict set values $point [expr {[mean $slow] + [dict get $::delay_points $point]}]
        }
        if {$target eq ""} {
            set target [tcl::mathfunc::max {*}[dict values $values]]
        }
        set planned [dict create]
        set inserted 0
        for {set depth 0} {1} {incr depth} {
            set slack [dict create]
            dict for {point group} $groups {
                set chain [lindex $group 0]
                if {$depth >= [llength $chain]} {
                    continue
                }
                set value [dict get $values $point]
                foreach outer [lrange $chain 0 [expr {$depth - 1}]] {
                    set value [expr {$value + [dict get $planned $outer]}]
                }
                set here [lindex $chain $depth]
                if {![dict exists $slack $here] || $target - $value < [dict get $slack $here]} {
                    dict set slack $here [expr {$target - $value}]
                }
            }
            if {![dict size $slack]} {
                break
            }
            dict for {here value} $slack {
                set count [expr {int(floor($value / $::delay_step + 0.5))}]
                set count [expr {max($count, 0)}]
                dict set planned $here [expr {$count * $::delay_step}]
                set input $here
                for {set i 0} {$i < $count} {incr i} {
                    set input [add_buffer [$input getNet] [list $input] {*}[pin_xy $here] clock_delay $::delay_cell]
                    incr inserted
                }
            }
        }
        puts [format "%s balance round %d: target %.3f ns, %d delay buffers" $clock $round $target $inserted]
        if {!$inserted} {
            break
        }
    }

    # trim
    # A delay buffer swapped for the tree's buffer is about the trim step faster. A group left late gets swaps,
    # and one left early an extra delay buffer and swaps, where that comes nearer the target.
    for {set round 0} {$round < 2} {incr round} {
        set groups [measure_groups $clock]
        set outer [dict create]
        dict for {point group} $groups {
            foreach above [lrange [lindex $group 0] 0 end-1] {
                dict set outer $above 1
            }
        }
        set swapped 0
        dict for {point group} $groups {
            if {[dict exists $outer $point]} {
                continue
            }
            set value [expr {[mean [dict get [lindex $group 1] slow]] + [dict get $::delay_points $point]}]
            set late [expr {$value - $target}]
            if {-$late > $::trim_step / 2.0} {
                # A swap earlier in the round leaves parasitics pending, and buffer insertion then stops on
                # EST-0104 (inconsistent parasitics state, R35), so they are estimated first.
                estimate_parasitics -placement
                add_buffer [$point getNet] [list $point] {*}[pin_xy $point] clock_delay $::delay_cell
                set late [expr {$late + $::delay_step}]
            }
            set count 0
            foreach inst [delay_chain $point] {
                if {$late < $::trim_step / 2.0} {
                    break
                }
                if {[[$inst getMaster] getName] eq $::delay_cell} {
                    replace_cell [get_cells [$inst getName]] $::buffer_cell
                    set late [expr {$late - $::trim_step}]
                    incr count
                }
            }
            incr swapped $count
        }
        puts [format "%s trim round %d: %d delay buffers swapped" $clock $round $swapped]
        if {!$swapped} {
            break
        }
    }
    return $target
}

set targets [dict create clk [balance clk] reg_clk [balance reg_clk]]
detailed_placement
foreach inst $clock_buffers {
    $inst setPlacementStatus FIRM
}

# TRUNK RULE
# With TOP_CTS_TRUNK_NDR set to "double" the trunk's nets get double width and spacing. The default is "none",
# because global routing drops the rule net by net in the crowded side gaps and restarts its congestion
# iterations after each (GRT-0273).
set trunk_rule [setting TOP_CTS_TRUNK_NDR none]
if {$trunk_rule eq "double"} {
    create_ndr -name clock_trunk -width {*2} -spacing {*2}
    foreach net [lsort -unique $trunk_nets] {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
} elseif {$trunk_rule ne "none"} {
    error "TOP_CTS_TRUNK_NDR is $trunk_rule, expected none or double"
}

# PORT BUDGETS
# Input and output delays count from the mean register arrival once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
data_slew_target
estimate_parasitics -placement
source $::env(PRX_ROOT)/flow/scripts/top_budgets.tcl
partition_input_budgets $::env(TOP_BUDGET_INPUTS) $::env(TOP_BUDGET_MARGIN) $::env(TOP_SLOW_LIBS)
partition_output_budgets $::env(TOP_BUDGET_OUTPUTS) [expr {$::env(TOP_BUDGET_MARGIN) + $::env(TOP_BUDGET_OUTPUT_OFFSET)}] \
    $::env(TOP_SLOW_LIBS)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# EARLY CLOCK
# The micro-op registers sit behind a second clock gate, and the balancing above puts four delay buffers
# before them, 0.37 ns after the operand registers they feed, on the worst paths (R37). Their inputs had
# 4.04 ns of setup slack, so the two delay buffers nearest the gate are removed here, and hold repair below
# takes the paths from them that become short. With all four removed and a hold margin of 0.05 ns, hold
# missed by 0.073 ns after routing (E14). This was done in the ECO round until remove_buffers on the
# round's global routes stopped in grt::GlobalRouter::removeNet (W12); here no global route exists yet.
proc clock_delay_buffers {register} {
    set block [ord::get_db_block]
    # The database keeps the brackets of bus bits escaped.
    set inst [$block findInst [string map {[ \\[ ] \\]} $register]]
    if {$inst eq "NULL"} {
        error "no register $register"
    }
    set net [[$inst findITerm CLK] getNet]
    set names {}
    while 1 {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
            break
        }
        if {[string match *clock_delay_* [$inst getName]]} {
            lappend names [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return $names
}

foreach register [setting TOP_CTS_EARLY_CLOCK {u_engine/uop_mul_real$_DFF_P_}] {
    set names [lrange [clock_delay_buffers $register] end-[expr {[setting TOP_CTS_EARLY_BUFFERS 2] - 1}] end]
    puts "early clock for $register: delay buffers [join $names] removed"
    if {[llength $names]} {
        remove_buffers {*}$names
        estimate_parasitics -placement
    }
}

# TIMING REPAIR
repair_design -max_wire_length $::env(TOP_MAX_WIRE)
# Shift runs at 40 ns, so setup repair holds the test controls at their functional value. Hold repair
# sees them free, so that the shift paths are repaired too.
set_case_analysis 0 [get_ports {scan_en test_mode}]
# The gap trunks are still held, so no pin swaps (see top_place.tcl).
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 20 -sequence "unbuffer,sizedown,sizeup,buffer,clone,split" -skip_last_gasp
# This repair, too, strung single-fanout buffers: a chain of 26 on the engine's normalizer path carried
# 3.2 ns of sign-off S8's -1.602 ns (R35). The chains go, and the repair that follows adds no buffers.
source $::env(PRX_ROOT)/flow/scripts/top_chains.tcl
if {[remove_rebuffer_chains] > 0} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 20 -sequence "unbuffer,sizeup" -skip_last_gasp
}
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -setup_margin 0.0

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement
global_connect
estimate_parasitics -placement

# TREE REPORT
# groups at the slow corner
set out [open $reports/cts_tree.txt w]
puts $out [format "%-8s %-56s %5s %7s %7s %7s %7s %7s" clock "delay point" sinks min mean max offset delay]
foreach clock {clk reg_clk} {
    set groups [measure_groups $clock]
    set rows {}
    dict for {point group} $groups {
        lassign $group chain arrivals
        set slow [dict get $arrivals slow]
        set delays [llength [delay_chain $point]]
        lappend rows [list [mean $slow] [format "%-8s %-56s %5d %7.3f %7.3f %7.3f %7.3f %7d" $clock \
            [[$point getInst] getName] [llength $slow] [tcl::mathfunc::min {*}$slow] [mean $slow] \
            [tcl::mathfunc::max {*}$slow] [dict get $delay_points $point] $delays]]
    }
    foreach row [lsort -real -index 0 $rows] {
        puts $out [lindex $row 1]
    }
    puts $out [format "%s target %.3f ns at the slow corner" $clock [dict get $targets $clock]]
}

# both levels, with the view's paths behind each partition pin
set arrivals [dict get [::clock_arrival::latencies] clk]
foreach corner {slow fast} {
    lassign [dict get $view_paths $corner] early late
    set times {}
    dict for {pin corners} $arrivals {
        set time [sta::time_sta_ui [dict get $corners $corner]]
        if {[[[$pin instance] cell] name] eq "prx_rx"} {
            puts $out [format "%s %s %.3f ns, registers %.3f to %.3f ns" $corner [get_full_name $pin] $time \
                [expr {$time + $early}] [expr {$time + $late}]]
            lappend times [expr {$time + $early}] [expr {$time + $late}]
        } else {
            lappend times $time
        }
    }
    set latest [tcl::mathfunc::max {*}$times]
    set earliest [tcl::mathfunc::min {*}$times]
    puts $out [format "%s both levels: insertion %.3f to %.3f ns, skew %.3f ns" $corner $earliest $latest \
        [expr {$latest - $earliest}]]
}

# slew and fanout
set worst_slew 0.0
set worst_fanout 0
foreach net [clock_nets] {
    set worst_slew [expr {max($worst_slew, [worst_load_slew $net])}]
    set worst_fanout [expr {max($worst_fanout, [llength [loads $net]])}]
}
puts $out [format "worst clock tree slew %.3f ns at the slow corner, largest fanout %d" $worst_slew $worst_fanout]

# buffers
set census [dict create]
foreach inst $clock_buffers {
    set role trunk
    regexp {(gate_buffer|clock_delay|clock_split|clock_boost|clock_repeat)_\d+$} [$inst getName] -> role
    dict incr census $role
}
puts $out "buffers of this stage besides the tree builder's: $census"
puts $out "[llength [lsort -unique $trunk_nets]] trunk nets, rule $trunk_rule"
close $out


# REPORTS
# Functional mode, as sign-off times it, with the test controls held.
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_tns -digits 3 > $reports/cts_tns.txt
report_worst_slack -max -digits 3 >> $reports/cts_tns.txt
report_worst_slack -min -digits 3 >> $reports/cts_tns.txt
report_clock_latency -scenes slow > $reports/cts_latency_slow.txt
report_clock_latency -scenes fast > $reports/cts_latency_fast.txt
report_clock_skew -setup -scenes slow > $reports/cts_skew.txt
report_clock_skew -hold -scenes fast >> $reports/cts_skew.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 3 \
    -format full_clock_expanded > $reports/cts_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 -format full_clock_expanded \
    > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.txt

write_db $::env(TOP_RESULTS)/cts.odb
