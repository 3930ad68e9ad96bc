# MACRO EDGE DIODES
# The abstracts of the partitions and SRAMs hide the wire and gates behind their pins, and a driver or
# diode protects a gate only from the metal that joins it. A route that reaches a macro input from upper
# metal therefore breaks the antenna rule in the GDS while check_antennas passes, and an SRAM's own wire
# already takes up to 41% of the limit. Every macro input, and every gate that a macro drives, gets a
# diode on its net within TOP_EDGE_DIODE_REACH um. Repair can move a pin to a new net, so each stage that
# adds buffers calls this again before its detailed placement. Tie nets are left out, since each tie cell
# stands beside its load, and so are partition inputs with no row within reach.
proc edge_diode_tie_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc edge_diode_near {net x y reach} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $::env(TOP_DIODE)} {
            lassign [[$iterm getInst] getLocation] diode_x diode_y
            if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
                return 1
            }
        }
    }
    return 0
}

# SITES
# The rows beside an SRAM's pins are full, so a diode left to the legalizer can end hundreds of um away.
# Each diode is therefore put on a free site of the nearest rows, and at global route it is locked there
# while detailed placement moves the cells that it covers. Later rounds, whose other cells are locked, take
# only sites that are free.
proc edge_diode_rows {push} {
    set block [ord::get_db_block]
    set ::edge_diode_rows [dict create]
    set ::edge_diode_orient [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend ::edge_diode_rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$box yMax]]
        dict set ::edge_diode_orient [$box yMin] [$row getOrient]
    }
    set ::edge_diode_row_origin [tcl::mathfunc::min {*}[dict keys $::edge_diode_rows]]
    set ::edge_diode_row_height [expr {[lindex [dict get $::edge_diode_rows $::edge_diode_row_origin] 0 3] - $::edge_diode_row_origin}]
    set ::edge_diode_taken [dict create]
    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        if {[[$inst getMaster] getType] eq "BLOCK" || (!$push && $status eq "NONE")} {
            continue
        }
        if {$push && $status ni {FIRM LOCKED COVER}} {
            continue
        }
        set box [$inst getBBox]
        edge_diode_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        edge_diode_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

proc edge_diode_take {x0 y0 x1 y1} {
    set height $::edge_diode_row_height
    set first [expr {int(floor(double($y0 - $::edge_diode_row_origin) / $height))}]
    for {set row_y [expr {$::edge_diode_row_origin + $first * $height}]} {$row_y < $y1} {incr row_y $height} {
        if {$row_y + $height > $y0 && [dict exists $::edge_diode_rows $row_y]} {
            dict lappend ::edge_diode_taken $row_y [list $x0 $x1]
        }
    }
}

proc edge_diode_free {row_y x0 x1} {
    if {![dict exists $::edge_diode_taken $row_y]} {
        return 1
    }
    foreach span [dict get $::edge_diode_taken $row_y] {
        if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
            return 0
        }
    }
    return 1
}

proc edge_diode_site {x y} {
    set block [ord::get_db_block]
    set width [[[ord::get_db] findMaster $::env(TOP_DIODE)] getWidth]
    set limit [expr {$::env(TOP_EDGE_DIODE_REACH) * [$block getDbUnitsPerMicron]}]
    set best {}
    set best_distance $limit
    dict for {row_y segments} $::edge_diode_rows {
        if {abs($row_y - $y) > $best_distance} {
            continue
        }
        foreach segment $segments {
            lassign $segment x_min x_max site
            set start [expr {$x_min + round(double($x - $x_min) / $site) * $site}]
            for {set step 0} {$step * $site <= $best_distance} {incr step} {
                foreach site_x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                    if {$site_x < $x_min || $site_x + $width > $x_max} {
                        continue
                    }
                    set distance [expr {abs($site_x - $x) + abs($row_y - $y)}]
                    if {$distance < $best_distance && [edge_diode_free $row_y $site_x [expr {$site_x + $width}]]} {
                        set best [list $site_x $row_y]
                        set best_distance $distance
                    }
                }
            }
        }
    }
    return $best
}

proc edge_diode_add {net x y push own_diodes} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(TOP_DIODE)]
    set site [edge_diode_site $x $y]
    if {$site eq "" && $own_diodes} {
        # The partition pins on the side gaps have no row within reach, and a diode inside the partition
        # already guards each of its inputs.
        incr ::edge_diodes_skipped
        return 0
    }
    while {[$block findInst "edge_diode_$::edge_diodes"] ne "NULL"} {
        incr ::edge_diodes
    }
    set diode [odb::dbInst_create $block $master "edge_diode_$::edge_diodes"]
    if {$site eq ""} {
        # No free site within reach: left to the legalizer.
        $diode setLocation [expr {int($x)}] [expr {int($y)}]
        $diode setPlacementStatus PLACED
        incr ::edge_diodes_unsited
        lappend ::edge_diodes_unsited_names [$diode getName]
    } else {
        lassign $site site_x site_y
        # A cell takes its row's orientation, which alternates, so that its supply pins lie on the rails
        # of their own nets and its well joins the row's.
        $diode setOrient [dict get $::edge_diode_orient $site_y]
        $diode setLocation $site_x $site_y
        $diode setPlacementStatus [expr {$push ? "LOCKED" : "PLACED"}]
        edge_diode_take $site_x $site_y [expr {$site_x + [$master getWidth]}] [expr {$site_y + [$master getHeight]}]
    }
    # The gap trunks are held from repair while the diode joins.
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $held
    incr ::edge_diodes
    return 1
}

proc macro_edge_diodes {{push 0}} {
    set block [ord::get_db_block]
    set ::edge_diodes_unsited 0
    set ::edge_diodes_unsited_names {}
    set ::edge_diodes_skipped 0
    edge_diode_rows $push
    set reach [expr {$::env(TOP_EDGE_DIODE_REACH) * [$block getDbUnitsPerMicron]}]
    set added 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}
                    || [[$iterm getMTerm] getName] in {clk A_CLK B_CLK} || [edge_diode_tie_net $net]} {
                continue
            }
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                if {![edge_diode_near $net $x $y $reach]} {
                    set own_diodes [expr {[[$inst getMaster] getName] in $::env(TOP_DIODED_MACROS)}]
                    incr added [edge_diode_add $net $x $y $push $own_diodes]
                }
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set load_inst [$load getInst]
                    if {![$load isInputSignal] || [[$load_inst getMaster] getType] eq "BLOCK"
                            || [[$load_inst getMaster] getName] eq $::env(TOP_DIODE)} {
                        continue
                    }
                    lassign [$load_inst getLocation] x y
                    if {![edge_diode_near $net $x $y $reach]} {
                        incr added [edge_diode_add $net $x $y $push 0]
                    }
                }
            }
        }
    }
    edge_diode_check_orient
    puts "macro edge diodes: $added added, $::edge_diodes_unsited of them left to the legalizer, $::edge_diodes_skipped partition pins without a row within reach"
    return $added
}
# A diode that does not take its row's orientation puts VDD on the VSS rail, and check_placement does
# not see it: the stage stops. Diodes left to the legalizer in this call are not yet on a row.
proc edge_diode_check_orient {} {
    set wrong {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match edge_diode_* [$inst getName]] || [$inst getName] in $::edge_diodes_unsited_names} {
            continue
        }
        lassign [$inst getLocation] x y
        if {![dict exists $::edge_diode_orient $y] || [dict get $::edge_diode_orient $y] ne [$inst getOrient]} {
            lappend wrong "[$inst getName] at ($x $y) [$inst getOrient]"
        }
    }
    if {[llength $wrong] > 0} {
        error "[llength $wrong] edge diodes are off their row or not in its orientation: [lrange $wrong 0 4]"
    }
}
set ::edge_diodes 0
