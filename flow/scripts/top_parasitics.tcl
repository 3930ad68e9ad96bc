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
