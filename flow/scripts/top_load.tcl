set_thread_count [expr {[info exists ::env(TOP_THREADS)] ? $::env(TOP_THREADS) : 4}]

# LIBRARIES
define_corners slow fast
foreach lib $::env(TOP_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(TOP_FAST_LIBS) {
    read_liberty -corner fast $lib
}

# DESIGN
if {[info exists ::env(TOP_ODB)]} {
    read_db $::env(TOP_ODB)
} else {
    foreach lef $::env(TOP_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(TOP_NETLIST)
    link_design prx_top
}
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# CORNER WIRE ESTIMATES
# Sign-off times the slow corner with the extracted wire capacitance scaled by 1.12 and the fast corner by
# 0.88. The estimates of every stage get the same scaling, so that repair aims at the slack that sign-off
# reads: R45's global routes gave +0.057 ns after repair unscaled and -0.356 ns scaled.
foreach {rc_corner rc_scale} {slow 1.12 fast 0.88} {
    set rc_in [open $::env(PLATFORM_DIR)/setRC.tcl r]
    set rc_lines 0
    foreach rc_line [split [read $rc_in] "\n"] {
        if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $rc_line -> rc_l rc_r rc_c]} {
            set_layer_rc -corner $rc_corner -layer $rc_l -resistance $rc_r -capacitance [expr {$rc_c * $rc_scale}]
            incr rc_lines
        } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)$} $rc_line -> rc_k rc_r rc_c]} {
            set_wire_rc -corner $rc_corner $rc_k -resistance $rc_r -capacitance [expr {$rc_c * $rc_scale}]
            incr rc_lines
        }
    }
    close $rc_in
    if {$rc_lines != 7} {
        error "setRC.tcl: $rc_lines of 7 layer and wire settings read"
    }
}

# DATA SLEW TARGET
# The placement, tree and global-route stages repair design rules to TOP_MAX_SLEW rather than the library's
# 2.5 ns. On R45's routing the worst paths ran through sg13g2_buf_1 fan-out trees driving 0.16 to 0.21 pF
# at 0.8 to 1.3 ns of slew, with routed loads 26 to 62% above the global-route estimates: a stronger driver
# leaves the path less exposed to the routed load. The routed stages keep the library's limit.
proc data_slew_target {} {
    if {[info exists ::env(TOP_MAX_SLEW)]} {
        set_max_transition $::env(TOP_MAX_SLEW) [current_design]
    }
}
