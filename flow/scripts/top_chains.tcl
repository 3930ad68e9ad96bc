# REBUFFER CHAINS
# Setup repair can string dozens of single-fanout buffers (rebuffer*) along one path and then give up on it:
# R35's first placement held a chain of 60 on the engine's normalizer path, 3 ns of its 1.2 ns miss. Runs of
# at least TOP_REBUFFER_CHAIN such buffers in series are removed, so that the next repair starts from the
# plain path. Shorter runs stay: removing every run of two or more, then of four or more, cost the
# placements of R40 to R42 0.09 to 0.57 ns that the next repair did not win back. remove_buffers strips
# every buffer when given no names, so it is called only with a list.
proc rebuffer_load {inst} {
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
        return ""
    }
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match *rebuffer* [[$iterm getInst] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc remove_rebuffer_chains {} {
    set block [ord::get_db_block]
    set next [dict create]
    set fed {}
    foreach inst [$block getInsts] {
        if {![string match *rebuffer* [$inst getName]] || [$inst findITerm A] eq "NULL"} {
            continue
        }
        set load [rebuffer_load $inst]
        if {$load ne ""} {
            dict set next [$inst getName] [$load getName]
            lappend fed [$load getName]
        }
    }
    set fed [lsort -unique $fed]

    set chained {}
    dict for {head load} $next {
        if {[lsearch -sorted $fed $head] >= 0} {
            continue
        }
        set chain [list $head]
        while {[dict exists $next [lindex $chain end]]} {
            lappend chain [dict get $next [lindex $chain end]]
        }
        if {[llength $chain] >= $::env(TOP_REBUFFER_CHAIN)} {
            lappend chained {*}$chain
        }
    }
    if {[llength $chained] > 0} {
        remove_buffers {*}$chained
    }
    puts "removed [llength $chained] rebuffer cells in runs of $::env(TOP_REBUFFER_CHAIN) or more"
    return [llength $chained]
}
