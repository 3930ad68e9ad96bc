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
