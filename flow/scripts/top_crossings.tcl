# GAP CROSSINGS
# The SRAMs block every vertical routing layer, so inside the bank column a vertical route can cross a bank
# row only in a gap: the centre gap between the I and Q macros, or a side gap between the column and the
# partitions. A route's vertical segments lie at the x of its pins, so a net whose pins all stand in gaps
# can always be routed, while a net between two areas of the column with no pin in a gap has no route
# inside its bounding box, and global routing then crosses the bank straight (R17 to R33).
#
# This step gives every such net a pin in a gap. The column is cut by its bank rows into slots (the north
# band, the pair channels, the engine band and the south band). A pin is a gap pin when it lies outside
# the column or inside the centre gap. For each signal net that spans a bank row and has pins in a slot:
# - a driver in a slot gets a buffer in a gap of its own slot, which takes over the net's other slots;
# - the loads in each other slot get a buffer in a gap of that slot, which drives them.
# The trunk between these buffers then has only gap pins. The gap is the side gap where all of the net's
# outside pins lie on one side (the partitions' buses), and otherwise the centre gap. The buffers are
# placed on sites there by this script, and their trunks are kept from later repair.
#
# Clock nets are left to the clock tree stage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set crossing_report [open $::env(TOP_REPORTS)/place_crossings.txt w]

# GEOMETRY
set column_x0 1e12
set column_x1 -1e12
set i_x1 -1e12
set q_x0 1e12
set bank_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
        continue
    }
    set box [$inst getBBox]
    set column_x0 [expr {min($column_x0, [$box xMin])}]
    set column_x1 [expr {max($column_x1, [$box xMax])}]
    if {[string match *u_ram_i* [$inst getName]]} {
        set i_x1 [expr {max($i_x1, [$box xMax])}]
    } else {
        set q_x0 [expr {min($q_x0, [$box xMin])}]
    }
    lappend bank_rows [list [$box yMin] [$box yMax]]
}
set bank_rows [lsort -integer -index 0 -unique $bank_rows]
if {[llength $bank_rows] != 8} {
    error "expected 8 bank rows, found [llength $bank_rows]"
}

# Slot k lies below bank row k; slot 8 above the last one.
set slot_edges {}
set previous -1000000000
foreach row $bank_rows {
    lappend slot_edges [list $previous [lindex $row 0]]
    set previous [lindex $row 1]
}
lappend slot_edges [list $previous 1000000000]

set tolerance [expr {$dbu * 1}]
proc slot_of {y} {
    set index 0
    foreach edges $::slot_edges {
        lassign $edges y0 y1
        if {$y >= $y0 - $::tolerance && $y <= $y1 + $::tolerance} {
            return $index
        }
        incr index
    }
    return -1
}

# The slot nearest to a height, for pins beside a bank row.
proc nearest_slot {y} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach edges $::slot_edges {
        lassign $edges y0 y1
        set distance [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

# A pin's side: west or east of the column, centre for a fixed cell in the centre gap, or column. Cells
# that placement may still move count as column cells inside the column's width.
proc pin_side {x fixed} {
    if {$x < $::column_x0} {
        return west
    } elseif {$x > $::column_x1} {
        return east
    } elseif {$fixed && $x > $::i_x1 && $x < $::q_x0} {
        return centre
    }
    return column
}

# GAP SITES
# Each gap of each slot is an area of row sites, filled two sites apart. The strips beside the column are
# the rows that the floorplan keeps at channel height.
set strip [expr {round($::env(TOP_EDGE_STRIP) * $dbu)}]
# The buffers keep clear of the macros' edges, so that detailed placement, which may shift them a few um,
# leaves them in their gap (R34 placed 12 trunks' ends just outside it).
set margin [expr {round(4 * $dbu)}]
set centre_margin [expr {round(8 * $dbu)}]
set gap_x [dict create \
    west [list [expr {$column_x0 - $strip}] [expr {$column_x0 - $margin}]] \
    centre [list [expr {$i_x1 + $centre_margin}] [expr {$q_x0 - $centre_margin}]] \
    east [list [expr {$column_x1 + $margin}] [expr {$column_x1 + $strip}]]]

# For each gap and slot, a list of rows {y x0 x1 cursor orient pitch}. A row takes buffers up to 60% of its
# width, so that the trunks' ends spread over several rows rather than crowd one spot of a band.
set fill 0.6
set gap_rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set slot [slot_of [expr {$y + 1}]]
    # The gaps between pairs back to back are blocked for cells.
    if {$slot < 0 || [lindex $slot_edges $slot 1] - [lindex $slot_edges $slot 0] < 20 * $dbu} {
        continue
    }
    foreach side {west centre east} {
        lassign [dict get $gap_x $side] x0 x1
        set x0 [expr {max($x0, [$box xMin])}]
        set x1 [expr {min($x1, [$box xMax])}]
        if {$x1 - $x0 < 20 * [$row getSpacing]} {
            continue
        }
        # Align to the row's sites.
        lassign [$row getOrigin] origin_x origin_y
        set pitch [$row getSpacing]
        set x0 [expr {$origin_x + (($x0 - $origin_x + $pitch - 1) / $pitch) * $pitch}]
        set limit [expr {$x0 + round($fill * ($x1 - $x0))}]
        dict lappend gap_rows "$side,$slot" [list $y $x0 $limit $x0 [$row getOrient] $pitch]
    }
}

# Places an instance on the free sites of a gap in a slot nearest to a preferred height.
proc place_in_gap {inst side slot preferred_y} {
    set key "$side,$slot"
    if {![dict exists $::gap_rows $key]} {
        return 0
    }
    set width [[$inst getMaster] getWidth]
    set rows [dict get $::gap_rows $key]
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $rows]} {incr index} {
        lassign [lindex $rows $index] y x0 x1 cursor orient pitch
        if {$cursor + $width > $x1} {
            continue
        }
        set distance [expr {abs($y - $preferred_y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    if {$best < 0} {
        return 0
    }
    lassign [lindex $rows $best] y x0 x1 cursor orient pitch
    $inst setOrient $orient
    $inst setLocation $cursor $y
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + $width + 2 * $pitch}]
    lset rows $best [list $y $x0 $x1 $cursor $orient $pitch]
    dict set ::gap_rows $key $rows
    return 1
}

# The height in a slot nearest to a given one. In a pair channel the buffers gather round its middle
# instead, since packed at the channel's edge they took the tracks of the trunks passing there (R34).
proc clamp_to_slot {y slot} {
    lassign [lindex $::slot_edges $slot] y0 y1
    if {$y1 - $y0 < 200 * $::dbu} {
        return [expr {($y0 + $y1) / 2}]
    }
    return [expr {max($y0, min($y1, $y))}]
}

# NETS
proc pin_point {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
    } else {
        set box [$inst getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set clock_pins {CLK GCLK A_CLK B_CLK clk reg_clk}
set driver_master [[ord::get_db] findMaster sg13g2_buf_8]
set long_master [[ord::get_db] findMaster sg13g2_buf_16]
set load_master [[ord::get_db] findMaster sg13g2_buf_4]
set crossing_index 0
set treated 0
set buffers [dict create]
set crossing_cells {}
set trunks {}
set split_trunks 0
set repeated_trunks 0

proc new_buffer {master side slot toward_y} {
    set block [ord::get_db_block]
    set name "gap_crossing_$::crossing_index"
    incr ::crossing_index
    set inst [odb::dbInst_create $block $master $name]
    # Where the gap is full, or has no rows in this slot, the centre gap of the slot serves, and then the
    # neighbouring slots.
    set placed 0
    foreach try_slot [list $slot [expr {$slot - 1}] [expr {$slot + 1}] [expr {$slot - 2}] [expr {$slot + 2}]] {
        if {$try_slot < 0 || $try_slot >= [llength $::slot_edges]} {
            continue
        }
        foreach try_side [expr {$side eq "centre" ? "centre" : [list $side centre]}] {
            if {[place_in_gap $inst $try_side $try_slot [clamp_to_slot $toward_y $try_slot]]} {
                set side $try_side
                set slot $try_slot
                set placed 1
                break
            }
        }
        if {$placed} {
            break
        }
    }
    if {!$placed} {
        error "no free site in a gap near slot $slot for $name"
    }
    lappend ::crossing_cells $inst
    dict incr ::buffers "$side,$slot"
    return $inst
}

set candidates {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set clock 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in $clock_pins} {
            set clock 1
            break
        }
    }
    if {$clock || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    lappend candidates $net
}

foreach net $candidates {
    # Pins: {object kind x y side slot is_driver}
    set pins {}
    set y_min 1e12
    set y_max -1e12
    foreach iterm [$net getITerms] {
        lassign [pin_point $iterm] x y
        set fixed [expr {[[$iterm getInst] getPlacementStatus] in {FIRM LOCKED FIXED COVER}}]
        lappend pins [list $iterm iterm $x $y [pin_side $x $fixed] [slot_of $y] [$iterm isOutputSignal]]
        set y_min [expr {min($y_min, $y)}]
        set y_max [expr {max($y_max, $y)}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend pins [list $bterm bterm $x $y [pin_side $x 1] [slot_of $y] [expr {[$bterm getIoType] eq "INPUT"}]]
        set y_min [expr {min($y_min, $y)}]
        set y_max [expr {max($y_max, $y)}]
    }
    set spans 0
    foreach row $bank_rows {
        if {$y_min < [lindex $row 0] && $y_max > [lindex $row 1]} {
            set spans 1
            break
        }
    }
    if {!$spans} {
        continue
    }
    set sides [dict create]
    set column_slots [dict create]
    set driver ""
    foreach pin $pins {
        lassign $pin object kind x y side slot is_driver
        if {$is_driver} {
            set driver $pin
        }
        if {$side in {west east}} {
            dict set sides $side 1
        } elseif {$side eq "column"} {
            dict set column_slots $slot 1
        }
    }
    if {[dict size $column_slots] == 0 || $driver eq ""} {
        continue
    }
    set gap [expr {[dict size $sides] == 1 ? [dict keys $sides] : "centre"}]
    lassign $driver driver_object driver_kind driver_x driver_y driver_side driver_slot

    # The driver keeps its own slot's loads and drives the trunk through a gap buffer, in its own slot or,
    # beside a bank row, in the nearest one. The trunk takes the gap pins and a load buffer in every other
    # slot with loads.
    set name [$net getName]
    set head_slot [expr {$driver_slot >= 0 ? $driver_slot : [nearest_slot $driver_y]}]
    set master [expr {$y_max - $y_min > 1500 * $dbu ? $long_master : $driver_master}]
    # The head sits toward the loads, each load buffer toward the driver.
    set others {}
    foreach pin $pins {
        if {![lindex $pin 6]} {
            lappend others [lindex $pin 3]
        }
    }
    set toward [expr {[tcl::mathop::+ {*}$others] / [llength $others]}]
    set head [new_buffer $master $gap $head_slot $toward]
    set head_y [lindex [$head getLocation] 1]

    # The trunk's loads: the pins outside the column, and one load buffer for each other slot with loads.
    set side_pins {}
    set moved [dict create]
    set slot_y [dict create]
    foreach pin $pins {
        lassign $pin object kind x y side slot is_driver
        if {$is_driver} {
            continue
        }
        if {$side ne "column"} {
            lappend side_pins [list $object $y]
            continue
        }
        if {$slot == $driver_slot} {
            continue
        }
        if {$slot < 0} {
            puts "crossing: pin at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] of net $name outside every slot"
            continue
        }
        dict lappend moved $slot $object
        dict lappend slot_y $slot $y
    }

    # A trunk with more loads than the fanout limit gets a second head, which takes the southern half of
    # its loads. One head drove 11 loads in R35 (pulse_dir), and scan_en's single head drove four partition
    # pins and five load buffers over the whole column (slew 2.67 ns against 2.51 ns, sign-off S8). Splitting
    # every long trunk as well added 245 heads, filled the gaps and left 60 nets without a gap route (E5).
    set load_ys {}
    foreach item $side_pins {
        lappend load_ys [lindex $item 1]
    }
    dict for {slot ys} $slot_y {
        lappend load_ys [lindex $ys 0]
    }
    set load_ys [lsort -integer $load_ys]
    # The same holds for a trunk of more than four loads over more than 1500 um (test_mode: four partition
    # pins and a load buffer, slew 2.51 ns at placement in R36). Where the southern half lies more than
    # 1200 um from the head, its head drives a repeater in the gap of the slot nearest to it, so that neither
    # trunk runs the column's whole height.
    set split [expr {[llength $load_ys] > 8 || ([llength $load_ys] > 4 && $y_max - $y_min > 1500 * $dbu)}]
    set split_y [expr {$split ? [lindex $load_ys [expr {[llength $load_ys] / 2 - 1}]] : -1e12}]
    set trunk [odb::dbNet_create $block "${name}_gap_trunk"]
    [$head findITerm A] connect $net
    [$head findITerm X] connect $trunk
    set south_trunk $trunk
    if {$split} {
        set south_ys [lrange $load_ys 0 [expr {[llength $load_ys] / 2 - 1}]]
        set south_mean [expr {[tcl::mathop::+ {*}$south_ys] / [llength $south_ys]}]
        set south_head [new_buffer $master $gap $head_slot $south_mean]
        set south_trunk [odb::dbNet_create $block "${name}_gap_trunk_south"]
        [$south_head findITerm A] connect $net
        [$south_head findITerm X] connect $south_trunk
        lappend trunks $south_trunk
        incr split_trunks
        if {$head_y - [lindex $south_ys 0] > 1200 * $dbu} {
            set repeater [new_buffer $long_master $gap [nearest_slot $south_mean] $south_mean]
            [$repeater findITerm A] connect $south_trunk
            set south_trunk [odb::dbNet_create $block "${name}_gap_trunk_south_far"]
            [$repeater findITerm X] connect $south_trunk
            lappend trunks $south_trunk
            incr repeated_trunks
        }
    }
    foreach item $side_pins {
        lassign $item object y
        $object disconnect
        $object connect [expr {$y > $split_y ? $trunk : $south_trunk}]
    }
    dict for {slot objects} $moved {
        set tail [new_buffer $load_master $gap $slot $driver_y]
        set local [odb::dbNet_create $block "${name}_gap_$slot"]
        [$tail findITerm A] connect [expr {[lindex [dict get $slot_y $slot] 0] > $split_y ? $trunk : $south_trunk}]
        [$tail findITerm X] connect $local
        foreach object $objects {
            $object disconnect
            $object connect $local
        }
    }
    lappend trunks $trunk
    incr treated
}

# Repair leaves the trunks as they are, so that it adds no buffer between two gaps. The buffers themselves
# may be resized, and detailed placement may shift them along their rows.
foreach trunk $trunks {
    $trunk setDoNotTouch 1
}

source $::env(PRX_ROOT)/flow/scripts/top_port_nets.tcl
name_port_nets

puts $crossing_report "nets given gap crossings $treated, buffers $crossing_index, trunks split $split_trunks, of them with a repeater $repeated_trunks"
foreach key [lsort [dict keys $buffers]] {
    puts $crossing_report [format "  %-12s %5d" $key [dict get $buffers $key]]
}
close $crossing_report
