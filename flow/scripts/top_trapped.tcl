# TRAPPED NETS
# Counts the signal nets that span a bank row while none of their pins stands in a gap (outside the column
# or in the centre gap) and their pins' width does not reach one. Such a net has no route inside its
# bounding box, since the SRAMs block every vertical layer. Written after placement, before the tree.
proc report_trapped_nets {file} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set rows {}
    set cx0 1e12
    set cx1 -1e12
    set ix1 -1e12
    set qx0 1e12
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
            continue
        }
        set box [$inst getBBox]
        set cx0 [expr {min($cx0, [$box xMin])}]
        set cx1 [expr {max($cx1, [$box xMax])}]
        if {[string match *u_ram_i* [$inst getName]]} {
            set ix1 [expr {max($ix1, [$box xMax])}]
        } else {
            set qx0 [expr {min($qx0, [$box xMin])}]
        }
        lappend rows [list [$box yMin] [$box yMax]]
    }
    set rows [lsort -unique $rows]
    set clock_pins {CLK GCLK A_CLK B_CLK clk reg_clk}
    set trapped {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set xs {}
        set ys {}
        set clock 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] in $clock_pins} {
                set clock 1
            }
            set inst [$iterm getInst]
            set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {$clock || [llength $xs] < 2} {
            continue
        }
        set x_min [tcl::mathfunc::min {*}$xs]
        set x_max [tcl::mathfunc::max {*}$xs]
        if {$x_min < $cx0 || $x_max > $cx1 || ($x_max > $ix1 && $x_min < $qx0)} {
            continue
        }
        set y_min [tcl::mathfunc::min {*}$ys]
        set y_max [tcl::mathfunc::max {*}$ys]
        foreach row $rows {
            if {$y_min < [lindex $row 0] && $y_max > [lindex $row 1]} {
                lappend trapped [$net getName]
                break
            }
        }
    }
    set out [open $file w]
    puts $out "trapped nets [llength $trapped]"
    foreach name [lrange [lsort $trapped] 0 199] {
        puts $out "  $name"
    }
    close $out
    return [llength $trapped]
}
