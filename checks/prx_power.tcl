# LIBRARIES
set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_name RM_IHPSG13_2P_512x32_c2_bm_bist

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if {$::env(POWER_LEVEL) eq "prx_top"} {
    read_lef $sram/lef/$sram_name.lef
    read_lef $::env(RX_VIEWS)/prx_rx.lef
    read_liberty $sram/lib/${sram_name}_typ_1p20V_25C.lib
    read_liberty $::env(RX_VIEWS)/prx_rx_typ.lib
}

# DESIGN
# A placed database gets wire loads from its placement. The synthesized top
# netlist has none, so its switching power counts pin loads only.
set ::env(SIGNOFF_MODE) func
if {[string match *.odb $::env(POWER_DESIGN)]} {
    read_db $::env(POWER_DESIGN)
    read_sdc $::env(POWER_SDC)
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set source "placed database"
} else {
    read_verilog $::env(POWER_DESIGN)
    link_design -hier $::env(POWER_LEVEL)
    read_sdc $::env(POWER_SDC)
    set source "synthesized netlist, no wire load"
}

# STANDARD CELLS
set cells {}
foreach inst [get_cells -hierarchical *] {
    if {[string match sg13g2_* [get_property $inst ref_name]]} {
        lappend cells $inst
    }
}
if {[llength $cells] == 0} {
    puts "POWER ERROR: no standard cells in $::env(POWER_DESIGN)"
    exit 1
}

# Only standard-cell pins are counted, since macro power is left out.
set pins {}
foreach inst $cells {
    lappend pins {*}[get_pins -of_objects $inst]
}

# Clock pins that report_power left at the SDC clock's activity. Those on the
# free-running clock are right as they are; any behind a clock gate would
# hide the gating, so they are counted apart.
proc gated_clock_pin {pin} {
    foreach net [get_nets -quiet -of_objects $pin] {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set cell [get_cells -quiet -of_objects $driver]
            if {$cell ne "" && [string match *lgcp* [get_property $cell ref_name]]} {
                return 1
            }
        }
    }
    return 0
}

# ACTIVITY AND POWER
foreach {window vcd} $::env(POWER_VCDS) {
    foreach scope $::env(POWER_SCOPES) {
        read_vcd -scope $scope $vcd

        set simulated 0
        set free_clock 0
        set gated_default 0
        set other 0
        foreach pin $pins {
            set origin [lindex [get_property $pin activity] 2]
            switch -- $origin {
                vcd -
                constant {
                    incr simulated
                }
                clock {
                    if {[gated_clock_pin $pin]} {
                        incr gated_default
                    } else {
                        incr free_clock
                    }
                }
                default {
                    incr other
                }
            }
        }

        set total 0.0
        foreach inst $cells {
            set total [expr {$total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
        }
        puts [format "POWER %s %s %s stdcell_mw %.4f pins %d simulated %d free_clock %d gated_default %d other %d cells %d (%s)" \
            $::env(POWER_LEVEL) [lindex [split $scope /] end] $window [expr {$total * 1e3}] \
            [llength $pins] $simulated $free_clock $gated_default $other [llength $cells] $source]
    }
}
