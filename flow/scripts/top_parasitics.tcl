# CORNER PARASITICS
# Sign-off times the slow corner with the extracted wire capacitance scaled by 1.12 and the fast corner by
# 0.88 (the C_UNIT of its SPEF files), from one extraction with the kit's rules. The flow's single SPEF read
# for both corners gave -0.369 ns where sign-off read -0.863 ns on the same layout (R37, sign-off S12), so
# the ECO reads one scaled copy per corner.
proc read_corner_parasitics {spef} {
    set in [open $spef r]
    set text [read $in]
    close $in
    if {![regexp {\*C_UNIT 1 PF} $text]} {
        error "$spef: no '*C_UNIT 1 PF' line"
    }
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set copy [file rootname $spef]_$corner.spef
        set out [open $copy w]
        puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $out
        read_spef -corner $corner $copy
    }
}

# NET SNAPSHOT
# A net is rerouted when its pins, or a cell on it, changed: the round may add, remove, resize or move cells,
# swap pins and clone gates, and the router keeps old wires on a net whose pins changed.
proc net_snapshot {} {
    set snapshot [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [list [$bterm getName]]
        }
        dict set snapshot [$net getName] [lsort $pins]
    }
    return $snapshot
}

proc reroute_changed {before} {
    set after [net_snapshot]
    set changed 0
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[$net isSpecial] || ![dict exists $after $name]} {
            continue
        }
        if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
    return $changed
}
