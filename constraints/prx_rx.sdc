# MODE
# Sign-off names the mode. The flow runs without one, with scan_en and
# test_mode left free, so that repair also sees the shift paths.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# CLOCK
if {$mode eq "shift"} {
    set period 40.0
} else {
    set period 8.70
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# test_mode has no load in the partition, so only scan_en is held.
if {$mode eq "shift"} {
    # Shift mode holds the scan muxes and clock gates open for the whole load.
    set_case_analysis 1 [get_ports scan_en]
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    # Functional mode, with scan shift off.
    set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
# The timing views are written without a driver on clk, because
# write_timing_model would add its delay to every arc of the view.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}
set_load 0.050 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ports fed straight from the top's pins keep the top's pin budget plus the top's port buffer and wire,
# since the top has no flop of its own on them. The scan chains cross a side gap and an engine band
# between partition and pin, so their share is that of the routed top (doc/spec.rst).
set passing 1.2
set passing_in 1.7
set passing_out 2.2
if {$mode eq "shift"} {
    set half [expr {0.5 * $period}]
    set lane [get_ports adc_data*]
    set chain_inputs [get_ports scan_in*]
    set own_inputs {}
    foreach port $data_inputs {
        if {$port ni $lane && $port ni $chain_inputs} {
            lappend own_inputs $port
        }
    }
    set_input_delay {*}$outside -max $half $own_inputs
    set_input_delay {*}$outside -max [expr {$half + $passing}] $lane
    set_input_delay {*}$outside -max [expr {$half + $passing_in}] $chain_inputs
    set_input_delay {*}$outside -min 0.0 $data_inputs
    set_input_delay {*}$outside -min -0.15 $lane
    set_output_delay {*}$outside -max $half [get_ports {wave_* cfg_rdata*}]
    set_output_delay {*}$outside -max [expr {$half + $passing_out}] [get_ports scan_out*]
    set_output_delay {*}$outside -min 0.0 [all_outputs]
} else {
    # converter lane, straight from the top's pins
    set lane [get_ports adc_data*]
    set_input_delay {*}$outside -max 5.30 $lane
    set_input_delay {*}$outside -min -0.15 $lane

    # strobes from the sequencer in the top's north band
    set strobes [get_ports {rx_wake gate_start nco_reset}]
    set_input_delay {*}$outside -max 2.50 $strobes
    set_input_delay {*}$outside -min 0.0 $strobes

    # configuration bus and synchronized reset from the register block
    set control [get_ports {cfg_we cfg_addr* cfg_wdata* rst_n}]
    set_input_delay {*}$outside -max 3.50 $control
    set_input_delay {*}$outside -min 0.0 $control
    set_output_delay {*}$outside -max 3.50 [get_ports cfg_rdata*]
    set_output_delay {*}$outside -min 0.0 [get_ports cfg_rdata*]

    # bank port into the write crossbar
    set bank_port [get_ports wave_*]
    set_output_delay {*}$outside -max 6.70 $bank_port
    set_output_delay {*}$outside -min 0.0 $bank_port

    # test ports at half the period
    set test_inputs [get_ports {scan_en test_mode scan_in*}]
    set_input_delay {*}$outside -max [expr {0.5 * $period + $passing_in}] $test_inputs
    set_input_delay {*}$outside -min 0.0 $test_inputs
    set_output_delay {*}$outside -max [expr {0.5 * $period + $passing_out}] [get_ports scan_out*]
    set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
}
