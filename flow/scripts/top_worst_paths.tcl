# WORST SETUP PATHS OF THE TOP
# One corner and one mode a session, on the netlist and parasitics that sign-off extracted, with the
# partition's and the SRAMs' timing views as sign-off reads them.
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set extraction [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set netlist $::env(TOP_SIGNOFF)/layout/final.v
set spef $::env(TOP_SIGNOFF)/parasitics/$extraction.spef
set view $::env(RX_VIEWS)/prx_rx_$corner.lib
foreach file [list $netlist $spef $view] {
    if {![file exists $file]} {
        error "missing input $file"
    }
}

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$extraction.lib
read_liberty $::env(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram.lib
read_liberty $view
read_verilog $netlist
link_design prx_top
read_spef $spef

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# CLASSES
# A path is named by the first level of hierarchy at its start and its end: a partition, an SRAM bank,
# a block of the top, or a port.
proc path_end {pin} {
    set name [get_full_name $pin]
    if {[get_ports -quiet $name] ne ""} {
        return port
    }
    if {[regexp {^\\?(u_rx_[ab][12])/} $name -> partition]} {
        return partition
    }
    if {[regexp {^\\?g_bank\[\d+\]\.u_bank/u_ram_[iq]/} $name]} {
        return sram
    }
    if {[regexp {^\\?([A-Za-z_]+)} $name -> block]} {
        regsub {^g_} $block {} block
        return $block
    }
    return other
}

set out [open $::env(PATHS_REPORT) w]
puts $out [format "%s %s: setup WNS %.3f ns" $mode $corner [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1]
set rows {}
foreach path $paths {
    lappend rows [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] \
        "[path_end [get_property $path startpoint]] -> [path_end [get_property $path endpoint]]"]
}
foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
    lassign $row slack start end class
    puts $out [format "%8.3f  %-28s %s -> %s" $slack $class $start $end]
}
close $out
