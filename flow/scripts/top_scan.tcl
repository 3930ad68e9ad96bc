# SCAN CHAINS
# Top chains 16 to 22 hold the clk flops and chain 23 the reg_clk flops. Each domain is ordered along a
# Hilbert curve over the placed die and cut into equal chains, so that neighbours in a chain are neighbours
# on the die. Chains 0 to 15 pass through the partitions and are wired in the RTL.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_en [[$block findBTerm scan_en] getNet]

proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc hilbert_index {size x y} {
    set index 0
    for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        set index [expr {$index + $step * $step * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$size - 1 - $x}]
                set y [expr {$size - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# GATES
# Every clock gate is open while shifting.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set pin [$inst findITerm SCE]
        $pin disconnect
        $pin connect $scan_en
    }
}

# FLOPS BY DOMAIN
set die [$block getDieArea]
set grid 1024
set cell [expr {max([$die dx], [$die dy]) / double($grid) + 1}]
set flops [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] eq "NULL" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $port]} {
        error "scan flop [$inst getName] is clocked from '$port'"
    }
    lassign [$inst getLocation] x y
    set key [hilbert_index $grid [expr {int($x / $cell)}] [expr {int($y / $cell)}]]
    dict lappend flops $port [list $key $inst]
}

# STITCHING
# A chain never ends on the first stage of a synchronizer, whose capture is not a clean crossing.
proc stitch {chain insts} {
    set block [ord::get_db_block]
    set last [lindex $insts end]
    if {[string match *stage1* [$last getName]] && [llength $insts] > 1} {
        set insts [lreplace $insts end-1 end $last [lindex $insts end-1]]
    }
    set in [$block findBTerm "scan_in\[$chain\]"]
    set net [$in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $in connect $net
    }
    foreach inst $insts {
        foreach {pin target} [list SCE $::scan_en SCD $net] {
            set iterm [$inst findITerm $pin]
            $iterm disconnect
            $iterm connect $target
        }
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
            $q connect $net
        }
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    $out disconnect
    $out connect $net
    if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
        foreach iterm [$old getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
    }
    puts [format "scan chain %d: %d flops" $chain [llength $insts]]
}

set ordered [lmap entry [lsort -integer -index 0 [dict get $flops clk]] {lindex $entry 1}]
set chains 7
set length [expr {int(ceil([llength $ordered] / double($chains)))}]
for {set chain 0} {$chain < $chains} {incr chain} {
    stitch [expr {16 + $chain}] [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
stitch 23 [lmap entry [lsort -integer -index 0 [dict get $flops reg_clk]] {lindex $entry 1}]
