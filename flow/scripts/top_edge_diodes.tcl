# MACRO EDGE DIODES
# The abstracts of the partitions and SRAMs hide the wire and gates behind their pins, and a driver or
# diode protects a gate only from the metal that joins it. A route that reaches a macro input from upper
# metal therefore breaks the antenna rule in the GDS while check_antennas passes, and an SRAM's own wire
# already takes up to 41% of the limit. Every macro input, and every gate that a macro drives, gets a
# diode on its net within TOP_EDGE_DIODE_REACH um. Repair can move a pin to a new net, so each stage that
# adds buffers calls this again before its detailed placement. Tie nets are left out, since each tie cell
# stands beside its load.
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

proc edge_diode_add {net x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(TOP_DIODE)]
    while {[$block findInst "edge_diode_$::edge_diodes"] ne "NULL"} {
        incr ::edge_diodes
    }
    set diode [odb::dbInst_create $block $master "edge_diode_$::edge_diodes"]
    $diode setLocation [expr {int($x)}] [expr {int($y)}]
    $diode setPlacementStatus PLACED
    # The gap trunks are held from repair while the diode joins.
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $held
    incr ::edge_diodes
}

proc macro_edge_diodes {} {
    set block [ord::get_db_block]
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
                    edge_diode_add $net $x $y
                    incr added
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
                        edge_diode_add $net $x $y
                        incr added
                    }
                }
            }
        }
    }
    puts "macro edge diodes: $added added"
    return $added
}
set ::edge_diodes 0
