# REBUFFER CHAINS
# Setup repair can string dozens of single-fanout buffers (rebuffer*) along one path and then give up on it:
# R35's first placement held a chain of 60 on the engine's normalizer path, 3 ns of its 1.2 ns miss. Every
# rebuffer cell that drives, or is driven by, another one with a single load is removed, so that the next
# repair starts from the plain path. remove_buffers strips every buffer when given no names, so it is
# called only with a list.
proc remove_rebuffer_chains {} {
    set block [ord::get_db_block]
    set chained {}
    foreach inst [$block getInsts] {
        if {![string match *rebuffer* [$inst getName]]} {
            continue
        }
        set output [$inst findITerm X]
        set input [$inst findITerm A]
        if {$output eq "NULL" || $input eq "NULL"} {
            continue
        }
        set in_chain 0
        set net [$output getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 2} {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [string match *rebuffer* [[$iterm getInst] getName]]} {
                    set in_chain 1
                }
            }
        }
        set net [$input getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 2} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [string match *rebuffer* [[$iterm getInst] getName]]} {
                    set in_chain 1
                }
            }
        }
        if {$in_chain} {
            lappend chained [$inst getName]
        }
    }
    if {[llength $chained] > 0} {
        remove_buffers {*}$chained
    }
    puts "removed [llength $chained] chained rebuffer cells"
    return [llength $chained]
}
