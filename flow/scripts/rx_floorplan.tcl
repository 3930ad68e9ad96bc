source $::env(PROJECT_DIR)/flow/scripts/rx_common.tcl

# NETLIST
read_libraries {slow fast}
read_verilog $::env(RX_NETLIST)
link_design prx_rx
read_sdc $::env(PROJECT_DIR)/constraints/prx_rx.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# ABC BUFFERS
remove_buffers

# TIES
# Every flop without a reset needs its reset pin held high. One tie per flop
# would cost 5% of the area, so each tie serves eight pins in name order,
# which keeps the pins of one register together.
set block [ord::get_db_block]
set ties {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
        lappend ties $inst
    }
}
set tie_count 0
foreach tie $ties {
    set output [$tie getFirstOutput]
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list [$iterm getName] $iterm]
        }
    }
    set loads [lsort -dictionary -index 0 $loads]
    for {set start 8} {$start < [llength $loads]} {incr start 8} {
        incr tie_count
        set new_tie [odb::dbInst_create $block [$tie getMaster] "tie_split_$tie_count"]
        set new_net [odb::dbNet_create $block "tie_split_net_$tie_count"]
        [$new_tie findITerm [[$output getMTerm] getName]] connect $new_net
        foreach entry [lrange $loads $start [expr {$start + 7}]] {
            set iterm [lindex $entry 1]
            $iterm disconnect
            $iterm connect $new_net
        }
    }
}
puts "ties [expr {[llength $ties] + $tie_count}]"

# CORE SIZE
# The core is sized for the netlist with its flops already swapped for
# their scan twins, so that scan insertion does not raise the utilization.
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $scan_twin $name]} {
        set master [$db findMaster [dict get $scan_twin $name]]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {$::env(RX_UTILIZATION) / 100.0}]
set core_side [expr {sqrt($cell_area / $utilization)}]
set margin $::env(RX_MARGIN)

# The die side is a multiple of 3.36 um (seven Metal2 and eight Metal3
# pitches), so that every copy lands on the top's tracks in R0 and MY.
set die_side [expr {ceil(($core_side + 2 * $margin) / 3.36) * 3.36}]
set core_y [expr {ceil($margin / 3.78) * 3.78}]
set core_height [expr {floor(($die_side - 2 * $core_y) / 3.78) * 3.78}]
set core_width [expr {round($core_height / 0.48) * 0.48}]
set core_x [expr {floor(($die_side - $core_width) / 2 / 0.48) * 0.48}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts [format "cell area %.0f um2 with scan, die %.2f um square, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $die_side $core_width $core_height [expr {100.0 * $cell_area / $core_width / $core_height}]]

# TRACKS
# Horizontal layers sit on the row grid and vertical ones on the site grid,
# so that pins and cell terminals are on tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PIN ORDER
proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_name $port]
    }
    return [lsort -dictionary -decreasing $names]
}

# OUTER EDGE PINS
# The lane enters on the west edge, the die edge of a1 and b1 in R0 and of
# a2 and b2 in MY.
set pitch [expr {$::env(RX_PIN_PITCH_TRACKS) * 0.42}]
set pin_size {1.0 0.2}
set middle [expr {round($die_side / 2 / 0.42) * 0.42}]
set lane [port_names $::env(RX_OUTER_PINS)]
set y [expr {$middle + ([llength $lane] / 2) * $pitch}]
foreach name $lane {
    place_pin -pin_name $name -layer $::env(RX_PIN_LAYER) -location [list 0 $y] \
        -pin_size $pin_size -force_to_die_boundary
    set y [expr {$y - $pitch}]
}

# INNER EDGE PINS
# clk takes the middle track of the east edge and the other groups stack
# on both sides of it, so the four copies see the same distances.
set above {}
foreach pattern {wave_pos* wave_valid cfg_rdata* cfg_wdata* cfg_addr* cfg_we rst_n nco_reset gate_start rx_wake test_mode scan_en scan_in* scan_out*} {
    lappend above {*}[port_names $pattern]
}
set below {}
foreach pattern {wave_i* wave_q*} {
    lappend below {*}[port_names $pattern]
}
place_pin -pin_name clk -layer $::env(RX_PIN_LAYER) -location [list $die_side $middle] \
    -pin_size $pin_size -force_to_die_boundary
set y $middle
foreach name $above {
    set y [expr {$y + $pitch}]
    place_pin -pin_name $name -layer $::env(RX_PIN_LAYER) -location [list $die_side $y] \
        -pin_size $pin_size -force_to_die_boundary
}
set y $middle
foreach name $below {
    set y [expr {$y - $pitch}]
    place_pin -pin_name $name -layer $::env(RX_PIN_LAYER) -location [list $die_side $y] \
        -pin_size $pin_size -force_to_die_boundary
}

save_stage $::env(RX_BUILD)/2_1_floorplan.odb
