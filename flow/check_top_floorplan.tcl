read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

proc pass {message} {
    puts "ok   $message"
}

proc check {condition message} {
    if {[uplevel 1 [list expr $condition]]} { pass $message } else { fail $message }
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set middle [expr {[microns [$die xMin]] + $die_width / 2.0}]
check {$die_width == $die_height} [format "die is square, %.2f x %.2f um" $die_width $die_height]

# STAGE
# Scan stitching, routing layer settings and the power grid arrive with placement. They are checked once
# every standard cell is placed, and only noted before.
set cells 0
set unplaced 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} { continue }
    incr cells
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { incr unplaced }
}
set placed [expr {$cells > 0 && $unplaced == 0}]
puts [format "note %s: %d of %d standard cells unplaced" [expr {$placed ? "placed" : "floorplan"}] $unplaced $cells]

# UTILIZATION
# Cells, SRAMs and partitions over the core, as the target counts it.
set area 0.0
set partitions {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} { continue }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq "prx_rx"} {
        dict set partitions [$inst getName] $inst
    } elseif {[$master isBlock]} {
        lappend macros $inst
    }
}
set utilization [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
check {$utilization >= 48.0 && $utilization <= 60.0} [format "utilization %.1f%% (target 52%%, placed at most 60%%)" $utilization]

# PARTITIONS
proc box_of {inst} {
    set box [$inst getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set expected {u_rx_a1 R0 u_rx_b1 R0 u_rx_a2 MY u_rx_b2 MY}
foreach {name orient} $expected {
    if {![dict exists $partitions $name]} {
        fail "partition $name is missing"
        continue
    }
    set inst [dict get $partitions $name]
    check {[$inst getOrient] eq $orient} "$name is placed [$inst getOrient], expected $orient"
    lassign [box_of $inst] x0 y0 x1 y1
    if {$orient eq "R0"} {
        check {$x1 < $middle} [format "%s lies on the west half (x %.2f to %.2f)" $name $x0 $x1]
    } else {
        check {$x0 > $middle} [format "%s lies on the east half (x %.2f to %.2f)" $name $x0 $x1]
    }
}

set rotated 0
foreach inst [$block getInsts] {
    if {[$inst getOrient] ni {R0 MX MY R180}} { incr rotated }
}
check {$rotated == 0} "no instance is rotated ($rotated found)"

foreach {upper lower} {u_rx_a1 u_rx_b1 u_rx_a2 u_rx_b2} {
    if {![dict exists $partitions $upper] || ![dict exists $partitions $lower]} { continue }
    set top_box [box_of [dict get $partitions $upper]]
    set bottom_box [box_of [dict get $partitions $lower]]
    set channel [expr {[lindex $top_box 1] - [lindex $bottom_box 3]}]
    check {$channel >= 0.0 && $channel <= 40.0} [format "channel between %s and %s is %.2f um (at most 40)" $upper $lower $channel]
}

# SRAM COLUMN
# Upper banks of a pair face down (R0), lower banks face up (MX), and the I
# macro lies west of the Q macro.
check {[llength $macros] == 16} "[llength $macros] SRAM macros placed (16 expected)"
set bank_box {}
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {g_bank\\?\[(\d+)\\?\]\.u_bank/u_ram_(i|q)} $name -> bank part]} {
        fail "macro $name does not follow the bank naming"
        continue
    }
    set orient [expr {$bank % 2 == 0 ? "R0" : "MX"}]
    check {[$inst getOrient] eq $orient} "bank $bank $part macro is [$inst getOrient], expected $orient"
    dict set bank_box $bank $part [box_of $inst]
}
foreach bank [lsort -integer [dict keys $bank_box]] {
    if {![dict exists $bank_box $bank i] || ![dict exists $bank_box $bank q]} {
        fail "bank $bank lacks its I or Q macro"
        continue
    }
    check {[lindex [dict get $bank_box $bank i] 2] <= [lindex [dict get $bank_box $bank q] 0]} "bank $bank: I macro west of Q macro"
}

proc bank_gap {upper lower} {
    return [expr {[lindex [dict get $::bank_box $upper i] 1] - [lindex [dict get $::bank_box $lower i] 3]}]
}

if {[dict size $bank_box] == 8} {
    foreach {upper lower} {1 2 5 6} {
        set gap [bank_gap $upper $lower]
        check {$gap >= 0.0 && $gap <= 40.0} [format "pairs meet back to back between banks %d and %d, %.2f um apart (at most 40)" $upper $lower $gap]
    }
    foreach {upper lower} {0 1 2 3 4 5 6 7} {
        set gap [bank_gap $upper $lower]
        check {$gap >= 100.0} [format "pair channel between banks %d and %d is %.2f um" $upper $lower $gap]
    }
    set band [bank_gap 3 4]
    check {$band >= 300.0} [format "engine band between banks 3 and 4 is %.2f um high" $band]
}

# KEEP-OUTS
# The gaps between back-to-back pairs hold no cells.
foreach {upper lower} {1 2 5 6} {
    if {[dict size $bank_box] != 8} { break }
    set y0 [lindex [dict get $bank_box $lower i] 3]
    set y1 [lindex [dict get $bank_box $upper i] 1]
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[microns [$box yMin]] <= $y0 + 0.01 && [microns [$box yMax]] >= $y1 - 0.01} { set covered 1 }
    }
    check {$covered} [format "placement blockage covers the gap between banks %d and %d" $upper $lower]
}

# The side gaps beside the partitions hold no rows, so that their tracks carry the vertical buses. Only a
# strip of at most 40 um at the column's edge keeps rows, level with the channels and the band.
if {[dict size $partitions] == 4 && [dict size $bank_box] == 8} {
    set column_x0 [lindex [dict get $bank_box 0 i] 0]
    set column_x1 [lindex [dict get $bank_box 0 q] 2]
    set west_x [lindex [box_of [dict get $partitions u_rx_a1]] 2]
    set east_x [lindex [box_of [dict get $partitions u_rx_a2]] 0]
    set gap_y0 [lindex [box_of [dict get $partitions u_rx_b1]] 1]
    set gap_y1 [lindex [box_of [dict get $partitions u_rx_a1]] 3]
    set rows_in_gaps 0
    foreach row [$block getRows] {
        lassign [box_of $row] x0 y0 x1 y1
        if {$y1 <= $gap_y0 || $y0 >= $gap_y1} { continue }
        set west_part [expr {$x0 < $column_x0 && $x1 > $west_x}]
        set east_part [expr {$x0 < $east_x && $x1 > $column_x1}]
        if {!$west_part && !$east_part} { continue }
        set in_strip 1
        if {$west_part && max($x0, $west_x) < $column_x0 - 40.0} { set in_strip 0 }
        if {$east_part && min($x1, $east_x) > $column_x1 + 40.0} { set in_strip 0 }
        set beside_bank 0
        dict for {bank parts} $bank_box {
            lassign [dict get $parts i] bx0 by0 bx1 by1
            if {$y1 > $by0 && $y0 < $by1} { set beside_bank 1 }
        }
        if {!$in_strip || $beside_bank} {
            incr rows_in_gaps
        }
    }
    check {$rows_in_gaps == 0} [format "side gaps hold no rows beside the partitions and banks (%d found)" $rows_in_gaps]
}

# The gap between the I and Q macros of each bank holds no rows, so that vertical routes cross the bank there.
set rows_in_centre 0
dict for {bank parts} $bank_box {
    if {![dict exists $parts i] || ![dict exists $parts q]} { continue }
    lassign [dict get $parts i] ix0 iy0 ix1 iy1
    set qx0 [lindex [dict get $parts q] 0]
    foreach row [$block getRows] {
        lassign [box_of $row] x0 y0 x1 y1
        if {$y1 > $iy0 && $y0 < $iy1 && $x1 > $ix1 && $x0 < $qx0} {
            incr rows_in_centre
        }
    }
}
check {$rows_in_centre == 0} [format "gaps between I and Q macros hold no rows (%d found)" $rows_in_centre]

# No row runs under an SRAM or a partition.
set rows_under_blocks 0
foreach inst [concat $macros [dict values $partitions]] {
    lassign [box_of $inst] bx0 by0 bx1 by1
    foreach row [$block getRows] {
        lassign [box_of $row] x0 y0 x1 y1
        if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} { incr rows_under_blocks }
    }
}
check {$rows_under_blocks == 0} [format "no row runs under an SRAM or partition (%d found)" $rows_under_blocks]

# PINS
proc pin_side {term} {
    set die [$::block getDieArea]
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            if {[$shape xMin] <= [$die xMin]} { return west }
            if {[$shape xMax] >= [$die xMax]} { return east }
            if {[$shape yMin] <= [$die yMin]} { return south }
            if {[$shape yMax] >= [$die yMax]} { return north }
        }
    }
    return none
}

set sides {
    adc_a1* west adc_b1* west adc_a2* east adc_b2* east
    res_* south reg_* south clk south rst_n south
    sync_* north scan_* north test_mode north
}
set middle_x [expr {([microns [[$block getDieArea] xMin]] + [microns [[$block getDieArea] xMax]]) / 2.0}]
set misplaced 0
set counted 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} { continue }
    set name [$term getName]
    foreach {pattern side} $sides {
        if {![string match $pattern $name]} { continue }
        incr counted
        set found [pin_side $term]
        if {$found ne $side} {
            incr misplaced
            fail "pin $name is on the $found edge, not the $side edge"
        } elseif {[string match res_* $name] || [string match reg_* $name]} {
            # The result stream takes the south edge's west half, the register port its east half.
            set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
            set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
            set half [expr {[string match res_* $name] ? "west" : "east"}]
            if {($half eq "west") != ($x < $middle_x)} {
                incr misplaced
                fail [format "pin %s at x %.2f is not in the %s half of the south edge" $name $x $half]
            }
        }
        break
    }
}
check {$counted > 0 && $misplaced == 0} "$counted signal pins on their edges"

# ROUTING BLOCKAGES
# Metal2 and Metal4 are blocked over every SRAM, Metal2 up to 1 um from its pin edge.
proc blocked {layer box} {
    lassign $box x0 y0 x1 y1
    foreach obstruction [[ord::get_db_block] getObstructions] {
        set shape [$obstruction getBBox]
        if {[[$shape getTechLayer] getName] ne $layer} {
            continue
        }
        # Compared to within 1 nm, because a box summed in microns rounds off.
        if {[microns [$shape xMin]] <= $x0 + 0.001 && [microns [$shape yMin]] <= $y0 + 0.001
                && [microns [$shape xMax]] >= $x1 - 0.001 && [microns [$shape yMax]] >= $y1 - 0.001} {
            return 1
        }
    }
    return 0
}
set unblocked 0
foreach macro $macros {
    lassign [box_of $macro] x0 y0 x1 y1
    set pin_side [expr {[$macro getOrient] eq "MX" ? "top" : "bottom"}]
    set metal2_box [expr {$pin_side eq "top" ? [list $x0 $y0 $x1 [expr {$y1 - 1.0}]] : [list $x0 [expr {$y0 + 1.0}] $x1 $y1]}]
    if {![blocked Metal4 [list $x0 $y0 $x1 $y1]] || ![blocked Metal2 $metal2_box]} {
        incr unblocked
    }
}
check {$unblocked == 0 && [llength $macros] > 0} "Metal2 and Metal4 blocked over every SRAM ($unblocked without)"

# The partition's abstract leaves the strips above and below its core open, and the top blocks them on
# Metal1 to Metal5.
set open_margins 0
dict for {name inst} $partitions {
    set master [$inst getMaster]
    set core_y0 [$master getHeight]
    set core_y1 0
    foreach obstruction [$master getObstructions] {
        set core_y0 [expr {min($core_y0, [$obstruction yMin])}]
        set core_y1 [expr {max($core_y1, [$obstruction yMax])}]
    }
    lassign [box_of $inst] x0 y0 x1 y1
    set strips {}
    if {$core_y0 > 0} {
        lappend strips [list $x0 $y0 $x1 [expr {$y0 + [microns $core_y0]}]]
    }
    if {$core_y1 < [$master getHeight]} {
        lappend strips [list $x0 [expr {$y0 + [microns $core_y1]}] $x1 $y1]
    }
    foreach strip $strips {
        foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
            if {![blocked $layer $strip]} { incr open_margins }
        }
    }
}
check {$open_margins == 0 && [dict size $partitions] > 0} \
    "partition margins blocked on Metal1 to Metal5 ($open_margins strips and layers open)"

# SCAN
# Chains 4k to 4k+3 pass through partition k (a1, b1, a2, b2) on clk. Chains 16 to 22 hold the top's clk
# flops and chain 23 its reg_clk flops. Chains are traced through port buffers, repair buffers and delay
# cells, and clocks through buffers and clock gates.
set chain_count 24
set chain_partitions {u_rx_a1 u_rx_b1 u_rx_a2 u_rx_b2}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc source_net {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

proc clock_port {net} {
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "undriven net [$net getName]" }
        set inst [$driver getInst]
        if {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return "[[$inst getMaster] getName] [$inst getName]"
        }
    }
    return "no net"
}

# Loads of a chain net: scan inputs of flops and partitions, and scan output ports.
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_buffer $inst]} {
            lappend found {*}[scan_loads [[$inst findITerm X] getNet]]
        } elseif {$pin eq "SCD" || ([[$inst getMaster] getName] eq "prx_rx" && [string match scan_in* $pin])} {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
    }
    return $found
}

set ports {scan_in 0 scan_out 0}
foreach term [$block getBTerms] {
    foreach direction {scan_in scan_out} {
        if {[string match "$direction\\\[*" [$term getName]]} { dict incr ports $direction }
    }
}
check {[dict get $ports scan_in] == $chain_count && [dict get $ports scan_out] == $chain_count} \
    "[dict get $ports scan_in] scan inputs and [dict get $ports scan_out] scan outputs ($chain_count chains)"

set flops {}
set plain_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match {sg13g2_sdfrb*} $name]} {
        lappend flops $inst
    } elseif {[regexp {^sg13g2_(dfrb|dlh|dll)} $name]} {
        incr plain_flops
    }
}
check {$plain_flops == 0 && [llength $flops] > 0} "[llength $flops] registers of the top's own, $plain_flops not scan flops"

set domains {}
foreach inst $flops {
    dict lappend domains [clock_port [[$inst findITerm CLK] getNet]] $inst
}
set domain_sizes [lmap {root insts} $domains {format "%s %d" $root [llength $insts]}]
check {[lsort [dict keys $domains]] eq {clk reg_clk}} "top scan flops by clock root: [join $domain_sizes {, }]"

dict for {name inst} $partitions {
    set root [clock_port [[$inst findITerm clk] getNet]]
    check {$root eq "clk"} "$name clk pin is fed from $root"
}

set scan_enable [[$block findBTerm scan_en] getNet]
set visited 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || ($chain >= 16 && !$placed)} {
        continue
    }
    set problems {}
    set net [$port getNet]
    set length 0
    set clocks {}
    set passes {}
    while {1} {
        set loads [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
        if {[llength $loads] != 1} {
            lappend problems "breaks after $length flops with [llength $loads] scan loads"
            break
        }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
            if {[$load getName] ne "scan_out\[$chain\]"} {
                lappend problems "ends on [$load getName]"
            }
            break
        }
        set inst [$load getInst]
        if {[[$inst getMaster] getName] eq "prx_rx"} {
            lappend passes "[$inst getName]/[[$load getMTerm] getName]"
            dict set clocks [clock_port [[$inst findITerm clk] getNet]] 1
            set net [[$inst findITerm [string map {scan_in scan_out} [[$load getMTerm] getName]]] getNet]
            continue
        }
        if {[$inst getUserFlag1]} {
            lappend problems "meets [$inst getName] a second time"
            break
        }
        $inst setUserFlag1
        incr length
        dict set clocks [clock_port [[$inst findITerm CLK] getNet]] 1
        set enable [[$inst findITerm SCE] getNet]
        if {$enable eq "NULL" || [source_net $enable] ne $scan_enable} {
            lappend problems "[$inst getName] has a scan enable other than scan_en"
        }
        set net [[$inst findITerm Q] getNet]
    }

    set expected_clock [expr {$chain == 23 ? "reg_clk" : "clk"}]
    if {[dict keys $clocks] ne [list $expected_clock]} {
        lappend problems "runs on {[dict keys $clocks]} instead of $expected_clock alone"
    }
    if {$chain < 16} {
        set wanted "[lindex $chain_partitions [expr {$chain / 4}]]/scan_in\[[expr {$chain % 4}]\]"
        if {$passes ne [list $wanted] || $length != 0} {
            lappend problems "passes through {[join $passes {, }]} and $length top flops"
        }
        set summary "passes through $wanted on $expected_clock"
    } else {
        if {[llength $passes] || $length == 0} {
            lappend problems "passes through {[join $passes {, }]} with $length top flops"
        }
        set summary "holds $length top flops on $expected_clock"
        incr visited $length
    }
    if {[llength $problems]} {
        fail "chain $chain [join $problems {, }]"
    } else {
        pass "chain $chain $summary"
    }
}
if {$placed} {
    check {$visited == [llength $flops]} "chains 16 to 23 hold $visited of [llength $flops] top scan flops"
} else {
    puts "note chains 16 to 23 are stitched at placement and are not traced here"
}

# ROUTING LAYERS
# The placement script's layer setting must end at the locked top layer.
set file [open $::env(PROJECT_DIR)/signoff/prx_top.limits.toml]
set limits [read $file]
close $file
regexp -line {^top_layer\s*=\s*"([^"]+)"} $limits -> top_layer
set file [open $::env(PROJECT_DIR)/flow/scripts/top_place.tcl]
set script [read $file]
close $file
if {![info exists top_layer]} {
    fail "no top_layer in signoff/prx_top.limits.toml"
} elseif {![regexp -line {set_routing_layers -signal (\S+)-(\S+)} $script -> low high]} {
    fail "flow/scripts/top_place.tcl sets no signal routing layers"
} else {
    check {$high eq $top_layer} "signal routing ends at $high (limit $top_layer)"
}

# From placement on, the database holds the setting, and the grid is built on TopMetal1 and TopMetal2.
regexp -line {^top_supply_layer\s*=\s*"([^"]+)"} $limits -> supply_layer
set tech [ord::get_db_tech]
set stored_max [$block getMaxRoutingLayer]
if {$stored_max > 0} {
    set stored [[$tech findRoutingLayer $stored_max] getName]
    check {[info exists top_layer] && $stored eq $top_layer} "database routes signals up to $stored"
} elseif {$placed} {
    fail "placed database holds no routing layer setting"
} else {
    puts "note the routing layers are set at placement"
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set grid_layers {}
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} { lappend grid_layers [[$shape getTechLayer] getName] }
            }
        }
    }
    set grid_layers [lsort -unique $grid_layers]
    if {[llength $grid_layers]} {
        check {[info exists supply_layer] && $supply_layer in $grid_layers && "TopMetal1" in $grid_layers} \
            "$net_name grid on {$grid_layers}"
    } elseif {$placed} {
        fail "placed database has no $net_name grid"
    } else {
        puts "note no $net_name grid before the power grid stage"
    }
}

if {[llength $failures] > 0} {
    puts "TOP FLOORPLAN CHECK FAIL ([llength $failures])"
    exit 1
}
puts "TOP FLOORPLAN CHECK PASS"
