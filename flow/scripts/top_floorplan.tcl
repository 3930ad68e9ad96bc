source $::env(PRX_ROOT)/flow/scripts/top_load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(TOP_REPORTS)/floorplan.txt w]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

# NETLIST CLEAN-UP AND SCAN FLOPS
# Flops without a reset in the RTL still have a reset pin, held by a tie cell. Each load gets a tie cell of
# its own, or one tie would drive over a thousand pins. This must come before the buffers are removed.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$port
}

# Synthesis buffers are dropped, since placement rebuffers with real distances.
# Flops become scan flops before sizing, so that the utilization below counts them.
remove_buffers
set_dft_config -clock_mixing no_mix
scan_replace

# MACROS AND PARTITIONS
set srams {}
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
        lappend srams $inst
    } elseif {[$master getName] eq "prx_rx"} {
        lappend partitions $inst
    }
}
if {[llength $srams] != 16 || [llength $partitions] != 4} {
    error "expected 16 SRAMs and 4 partitions, found [llength $srams] and [llength $partitions]"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_w [expr {[$sram_master getWidth] / double($dbu)}]
set sram_h [expr {[$sram_master getHeight] / double($dbu)}]
set rx_master [[lindex $partitions 0] getMaster]
set rx_w [expr {[$rx_master getWidth] / double($dbu)}]
set rx_h [expr {[$rx_master getHeight] / double($dbu)}]

# SIZES
# Utilization counts standard cells, SRAMs and partitions over the core, as sign-off does.
proc cell_area {inst} {
    set master [$inst getMaster]
    return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

proc matching_cells {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isCore] || [$inst getGroup] ne "NULL"} {
            continue
        }
        set name [string map {\\ ""} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

set cell_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
        set cell_area [expr {$cell_area + [cell_area $inst]}]
    }
}
set macro_area [expr {16 * $sram_w * $sram_h + 4 * $rx_w * $rx_h}]
set utilization 0.52
set util_side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]

set channel 145.0          ;# read-add-write channel of a bank pair
set centre_gap $::env(TOP_CENTRE_GAP) ;# vertical routes between the I and Q macros
set back_gap 10.0          ;# pairs back to back
set engine_density 0.45
set engine_patterns {u_engine/* u_read_xbar/* u_regs/* u_sequencer/* u_result_stage/* u_frontend/* u_rst_sync/*
    u_reg_rst_sync/* u_clk_reset_seen_sync/*}
set rx_gap 40.0            ;# plain channel between a1 and b1, and a2 and b2
set side_gap 90.0          ;# vertical buses beside the column, at least
set lane_strip 12.0        ;# lane buffers between the core edge and a partition
set band_min 100.0         ;# north and south bands
set core_margin 20.0       ;# supply ring

set column_w [expr {2 * $sram_w + $centre_gap}]
set row_h 3.78

# The engine band is 300 um at least and tall enough to hold the engine and read crossbar, the register
# port and block, the sequencer, the result stage and the reset synchronizers at 45%. At 55% the
# timing-driven placement spilled the engine into the channels. The control logic sits here rather than in
# the corners, so that its buses stay out of the side gaps.
set engine_area 0.0
foreach inst [matching_cells $engine_patterns] {
    set engine_area [expr {$engine_area + [cell_area $inst]}]
}
set engine_band [expr {max(300.0, ceil($engine_area / $engine_density / $column_w / $row_h) * $row_h)}]
set pair_h [expr {2 * $sram_h + $channel}]
set column_h [expr {4 * $pair_h + 2 * $back_gap + $engine_band}]
set geometry_w [expr {2 * $lane_strip + 2 * $rx_w + 2 * $side_gap + $column_w}]
set geometry_h [expr {max($column_h + 2 * $band_min, 2 * $rx_h + $rx_gap)}]

# Round the core up to whole rows, so that rows and die are square together.
set core_side [expr {max($util_side, $geometry_w, $geometry_h)}]
set core_side [expr {ceil($core_side / $row_h) * $row_h}]
set die_side [expr {$core_side + 2 * $core_margin}]

initialize_floorplan -die_area "0 0 $die_side $die_side" \
    -core_area "$core_margin $core_margin [expr {$die_side - $core_margin}] [expr {$die_side - $core_margin}]" \
    -site CoreSite

# The core snaps to the site grid, so the stages below read its corners back.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# TRACKS
# Metal1 to Metal5 share the cells' grid, which the kit's own pitches miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# BANK COLUMN
# Bank 2k is the upper bank of pair Pk in R0 with its pins down, bank 2k+1 the lower one in MX with its pins up.
set centre [expr {$die_side / 2.0}]
set column_x [expr {round(($centre - $column_w / 2.0) / 0.48) * 0.48}]
set pair_y [list \
    [expr {$centre + $engine_band / 2.0 + $pair_h + $back_gap}] \
    [expr {$centre + $engine_band / 2.0}] \
    [expr {$centre - $engine_band / 2.0 - $pair_h}] \
    [expr {$centre - $engine_band / 2.0 - 2 * $pair_h - $back_gap}]]

puts $report [format "die %.2f x %.2f um, core %.2f %.2f to %.2f %.2f um" $die_side $die_side $core_x0 $core_y0 $core_x1 $core_y1]
puts $report [format "cell area %.0f um2, macro and partition area %.0f um2, side for 52%% %.1f um, geometry %.1f x %.1f um" \
    $cell_area $macro_area $util_side $geometry_w $geometry_h]
puts $report [format "column x %.2f to %.2f, width %.2f um, engine band %.2f um for %.0f um2" \
    $column_x [expr {$column_x + $column_w}] $column_w $engine_band $engine_area]

foreach sram $srams {
    set name [$sram getName]
    if {![regexp {bank\D*(\d+)} $name -> bank]} {
        error "no bank index in $name"
    }
    if {[regexp -nocase {_q(/|_|$)} $name]} {
        set x [expr {ceil(($column_x + $sram_w + $centre_gap) / 0.48) * 0.48}]
    } else {
        set x $column_x
    }
    set pair [expr {$bank / 2}]
    if {$bank % 2 == 0} {
        set y [expr {[lindex $pair_y $pair] + $sram_h + $channel}]
        set orient R0
    } else {
        set y [lindex $pair_y $pair]
        set orient MX
    }
    place_macro -macro_name $name -location "$x $y" -orientation $orient -exact
    $sram setPlacementStatus FIRM
    puts $report [format "%-40s bank %d  %s  %.2f %.2f" $name $bank $orient $x $y]
}

# PARTITIONS
# a1 over b1 on the west in R0, a2 over b2 on the east in MY, so lanes face the die edge.
set rx_west [expr {round(($core_x0 + $lane_strip) / 0.48) * 0.48}]
set rx_east [expr {round(($core_x1 - $lane_strip - $rx_w) / 0.48) * 0.48}]
set rx_upper [expr {$centre + $rx_gap / 2.0}]
set rx_lower [expr {$centre - $rx_gap / 2.0 - $rx_h}]
foreach inst $partitions {
    set name [$inst getName]
    switch -glob $name {
        *a1 { set x $rx_west; set y $rx_upper; set orient R0 }
        *b1 { set x $rx_west; set y $rx_lower; set orient R0 }
        *a2 { set x $rx_east; set y $rx_upper; set orient MY }
        *b2 { set x $rx_east; set y $rx_lower; set orient MY }
        default { error "unknown partition $name" }
    }
    place_macro -macro_name $name -location "$x $y" -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts $report [format "%-40s %s  %.2f %.2f" $name $orient $x $y]
}
puts $report [format "side gaps %.2f um, a1 to b1 channel %.2f um" \
    [expr {$column_x - $rx_west - $rx_w}] $rx_gap]

# ROWS
# Rows stop 2 um short of every macro. The gaps between pairs back to back hold no cells.
cut_rows -halo_width_x 2 -halo_width_y 2
foreach pair {0 2} {
    set y0 [expr {[lindex $pair_y [expr {$pair + 1}]] + $pair_h}]
    set y1 [lindex $pair_y $pair]
    create_blockage -region "$column_x $y0 [expr {$column_x + $column_w}] $y1"
}

# Beside the partitions every vertical route between the northern and southern halves must pass a side
# gap, since the SRAMs block Metal1 to Metal4. The gaps hold no cells there, so that all their tracks carry
# those buses. The rows are cut rather than blocked, because the placer counts a blockage as fixed area in
# every region (GPL-0301).
proc cut_rows_in {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set x0 [um $x0]
    set y0 [um $y0]
    set x1 [um $x1]
    set y1 [um $y1]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} {
            continue
        }
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set pitch [$row getSpacing]
        lassign [$row getOrigin] origin_x origin_y
        set row_x1 [$box xMax]
        odb::dbRow_destroy $row
        set left_sites [expr {($x0 - $origin_x) / $pitch}]
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $left_sites $pitch
        }
        set right_x [expr {$origin_x + (($x1 - $origin_x + $pitch - 1) / $pitch) * $pitch}]
        set right_sites [expr {($row_x1 - $right_x) / $pitch}]
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $right_x $origin_y $orient HORIZONTAL $right_sites $pitch
        }
    }
}

# The banks block every vertical layer, so vertical routes inside the column cross a bank row only in the
# gap between its I and Q macros. That gap holds no rows either.
set centre_x0 [expr {$column_x + $sram_w}]
set centre_x1 [expr {ceil(($column_x + $sram_w + $centre_gap) / 0.48) * 0.48}]
foreach pair_base $pair_y {
    cut_rows_in $centre_x0 $pair_base $centre_x1 [expr {$pair_base + $sram_h}]
    cut_rows_in $centre_x0 [expr {$pair_base + $sram_h + $channel}] $centre_x1 [expr {$pair_base + $pair_h}]
}

set gap_y0 [expr {$rx_lower - 50.0}]
set gap_y1 [expr {$rx_upper + $rx_h + 50.0}]
# A strip at the column's edge keeps its rows level with the channels and the engine band, so that logic
# whose routes leave the column through a gap can sit beside it.
set strip $::env(TOP_EDGE_STRIP)
cut_rows_in [expr {$rx_west + $rx_w}] $gap_y0 [expr {$column_x - $strip}] $gap_y1
cut_rows_in [expr {$column_x + $column_w + $strip}] $gap_y0 $rx_east $gap_y1
foreach pair_base $pair_y {
    foreach {y0 y1} [list $pair_base [expr {$pair_base + $sram_h}] \
            [expr {$pair_base + $sram_h + $channel}] [expr {$pair_base + $pair_h}]] {
        cut_rows_in [expr {$column_x - $strip}] [expr {$y0 - 1.0}] $column_x [expr {$y1 + 1.0}]
        cut_rows_in [expr {$column_x + $column_w}] [expr {$y0 - 1.0}] [expr {$column_x + $column_w + $strip}] [expr {$y1 + 1.0}]
    }
}
puts $report [format "side gaps without rows from y %.2f to %.2f um" $gap_y0 $gap_y1]

# NWELL BESIDE THE SRAMS
# The rows stop 2 um short of an SRAM, and a row whose NWell half faces the SRAM leaves less than the
# deck's 1.8 um of PWell between its NWell and the SRAM's (NW.b1, 4 violations at SRAM edges and corners
# in sign-off S8 of R35). A row that faces an SRAM edge with its NWell (an R0 row below the SRAM, an MX row
# above it) within 3 um is cut over the SRAM's width and 3 um beyond each corner; the next row faces it
# with its PWell half.
set nwell_cuts 0
foreach sram $srams {
    set box [$sram getBBox]
    set sx0 [expr {[$box xMin] / double($dbu) - 3.0}]
    set sx1 [expr {[$box xMax] / double($dbu) + 3.0}]
    set sy0 [expr {[$box yMin] / double($dbu)}]
    set sy1 [expr {[$box yMax] / double($dbu)}]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        set ry0 [expr {[$rbox yMin] / double($dbu)}]
        set ry1 [expr {[$rbox yMax] / double($dbu)}]
        if {[$rbox xMax] / double($dbu) <= $sx0 || [$rbox xMin] / double($dbu) >= $sx1} {
            continue
        }
        set below [expr {$ry1 <= $sy0 && $sy0 - $ry1 < 3.0 && [$row getOrient] eq "R0"}]
        set above [expr {$ry0 >= $sy1 && $ry0 - $sy1 < 3.0 && [$row getOrient] eq "MX"}]
        if {$below || $above} {
            cut_rows_in $sx0 [expr {$ry0 + 0.5}] $sx1 [expr {$ry1 - 0.5}]
            incr nwell_cuts
        }
    }
}
puts $report "rows cut where their NWell faces an SRAM edge: $nwell_cuts"

source $::env(PRX_ROOT)/flow/scripts/top_blockages.tcl

# TOP PINS
# Each lane bit enters level with its partition's pin, so the lane is a straight wire through one buffer.
set pin_w 0.2
foreach {port inst} {adc_a1 u_rx_a1 adc_b1 u_rx_b1 adc_a2 u_rx_a2 adc_b2 u_rx_b2} {
    set rx [$block findInst $inst]
    # The location is the pin's centre, so it stands half its length inside the die edge.
    set edge_x [expr {[string match *1 $port] ? 0.5 : $die_side - 0.5}]
    for {set bit 0} {$bit < 16} {incr bit} {
        set box [[$rx findITerm "adc_data\[$bit\]"] getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        place_pin -pin_name "$port\[$bit\]" -layer Metal3 -location "$edge_x $y" -pin_size "1.0 $pin_w"
    }
}

# The result stream leaves on the south edge's west half and the register port on its east half, clear of
# the bank column, so that their buses climb beside it to the engine band.
set result_pins {res_valid res_ready res_data*}
set register_pins {reg_clk reg_rst_n reg_req reg_we reg_ack reg_addr* reg_wdata* reg_rdata*}
set_io_pin_constraint -pin_names $result_pins -region "bottom:[expr {$rx_west + 100}]-[expr {$column_x - 60}]"
set_io_pin_constraint -pin_names $register_pins \
    -region "bottom:[expr {$column_x + $column_w + 60}]-[expr {$rx_east + $rx_w - 100}]"

set south_middle "[expr {$centre - 60}]-[expr {$centre + 60}]"
set_io_pin_constraint -pin_names {clk rst_n} -region "bottom:$south_middle"
set_io_pin_constraint -pin_names {sync_* scan_en test_mode scan_in* scan_out*} -region "top:*"
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2.0

# PLACEMENT REGIONS
# Logic is kept next to the macros and pins it serves. Cells outside every region may go anywhere.
proc add_region {name box members} {
    set area 0.0
    foreach inst $members {
        set area [expr {$area + [cell_area $inst]}]
    }
    lassign $box x0 y0 x1 y1
    puts $::report [format "region %-10s %6d cells, %5.1f%% of %s" $name [llength $members] \
        [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}] [lmap value $box {format %.2f $value}]]
    if {$members eq ""} {
        return
    }
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box {um $value}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
}

# WRITE CROSSBAR
# A select gate whose fan-out ends only at the W1 flops of one pair is placed in that pair's channel, so
# that the gaps carry each wave once rather than eight bank buses. Shared decode stays free.
set crossbar_cells [dict create]
foreach inst [$block getInsts] {
    if {![string match u_write_xbar/* [$inst getName]]} {
        continue
    }
    set pairs [dict create]
    set visited [dict create]
    set frontier [list $inst]
    while {$frontier ne ""} {
        set next {}
        foreach cell $frontier {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach sink [[$iterm getNet] getITerms] {
                    if {![$sink isInputSignal]} {
                        continue
                    }
                    set load [$sink getInst]
                    set load_name [string map {\\ ""} [$load getName]]
                    if {[regexp {^g_bank\[(\d)\]} $load_name -> bank]} {
                        dict set pairs [expr {$bank / 2}] 1
                    } elseif {![string match u_write_xbar/* $load_name]} {
                        dict set pairs other 1
                    } elseif {![dict exists $visited $load_name]} {
                        dict set visited $load_name 1
                        lappend next $load
                    }
                }
            }
        }
        set frontier $next
    }
    if {[dict size $pairs] == 1 && [dict keys $pairs] ne "other"} {
        dict lappend crossbar_cells [dict keys $pairs] $inst
    }
}

set engine_y0 [expr {$centre - $engine_band / 2.0}]
add_region engine "$column_x $engine_y0 [expr {$column_x + $column_w}] [expr {$engine_y0 + $engine_band}]" \
    [matching_cells $engine_patterns]
for {set pair 0} {$pair < 4} {incr pair} {
    set y0 [expr {[lindex $pair_y $pair] + $sram_h}]
    set y1 [expr {$y0 + $channel}]
    set upper [expr {2 * $pair}]
    set lower [expr {2 * $pair + 1}]
    # The pair's root gate and the enable flop beside it belong to the pair.
    set members [matching_cells [list "g_bank\\\[$upper\\\]*" "g_bank\\\[$lower\\\]*" "g_pair\\\[$pair\\\]*" \
        "pair_enable\\\[$pair\\\]*"]]
    if {[dict exists $crossbar_cells $pair]} {
        lappend members {*}[dict get $crossbar_cells $pair]
    }
    add_region pair$pair "$column_x $y0 [expr {$column_x + $column_w}] $y1" $members
}

close $report
write_db $::env(TOP_RESULTS)/prx_top_floorplan.odb
