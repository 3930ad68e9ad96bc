# LIBRARIES
proc read_libraries {corners} {
    read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
    read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
    set files {
        slow sg13g2_stdcell_slow_1p08V_125C.lib
        typ sg13g2_stdcell_typ_1p20V_25C.lib
        fast sg13g2_stdcell_fast_1p32V_m40C.lib
    }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/[dict get $files $corner]
        }
    } else {
        read_liberty $::env(PLATFORM_DIR)/lib/[dict get $files $corners]
    }
}

# STAGE DATABASES
proc load_stage {odb {corners {slow fast}}} {
    read_libraries $corners
    read_db $odb
    read_sdc $::env(PROJECT_DIR)/constraints/prx_rx.sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

proc save_stage {odb} {
    file mkdir [file dirname $odb]
    write_db $odb
}

# TIMING SUMMARY
proc slack_in {corner side} {
    set scene [sta::find_scene $corner]
    return [list [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}

proc report_slack_summary {title} {
    puts "== $title"
    puts [format "setup slow  WNS %7.3f ns  TNS %9.3f ns" {*}[slack_in slow max]]
    foreach corner {slow fast} {
        puts [format "hold  %-5s WNS %7.3f ns  TNS %9.3f ns" $corner {*}[slack_in $corner min]]
    }
}

# SCAN TWINS
# Every flop of the kit has a reset pin, so each maps to a scan flop with one.
set scan_twin {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
