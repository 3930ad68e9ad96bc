read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set results $::env(SCAN_RESULTS)
file mkdir $results

# NETLIST
# Fill, decap and antenna cells have no output and are left out.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] in {OUTPUT INOUT}} {
                incr outputs
            }
        }
        if {$outputs == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $results/netlist.v

# CELL CLASSES
proc master_of {iterm} {
    return [[[$iterm getInst] getMaster] getName]
}

proc is_scan_flop {inst} {
    return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm CLK] ne "NULL"}]
}

proc is_buffer {name} {
    return [string match {sg13g2_buf_*} $name]
}

proc is_inverter {name} {
    return [string match {sg13g2_inv_*} $name]
}

proc is_delay {name} {
    return [string match {sg13g2_dlygate*} $name]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# CLOCK TRACE
# A clock pin is followed back through buffers, inverters and clock gates
# to the port that drives it.
proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return "undriven"
        }
        set inst [$driver getInst]
        set master [master_of $driver]
        if {[string match {sg13g2_*lgcp_*} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer $master] || [is_inverter $master] || [is_delay $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return "$master [$inst getName]"
        }
    }
    return "undriven"
}

# CHAIN STEP
# From one net the scan data runs through buffers, delay cells and
# inverters to the next stop: a scan data pin, a scan input of a partition
# or a scan output port. Exactly one stop must be found.
proc next_stops {net partitions} {
    set stops {}
    set pending [list [list $net 0]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending entry]
        lassign $entry net inverted
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
                lappend stops [list port $bterm $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [master_of $iterm]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" && [is_scan_flop $inst]} {
                lappend stops [list flop $inst $inverted]
            } elseif {$master in $partitions && [string match {scan_in*} $pin]} {
                lappend stops [list partition $iterm $inverted]
            } elseif {[is_buffer $master] || [is_delay $master]} {
                lappend pending [list [output_net $inst] $inverted]
            } elseif {[is_inverter $master]} {
                lappend pending [list [output_net $inst] [expr {!$inverted}]]
            }
        }
    }
    return $stops
}

# PARTITION CHAINS
# A partition placed as a macro counts with the chain lengths found in its
# own netlist.
set partitions {}
set partition_length [dict create]
set partition_clock [dict create]
if {[info exists ::env(SCAN_PARTITION_CHAINS)]} {
    set partitions $::env(SCAN_PARTITION_MASTER)
    set file [open $::env(SCAN_PARTITION_CHAINS)]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^chain (\d+) length (\d+) clock (\S+)} $line -> chain length clock]} {
            dict set partition_length $chain $length
            dict set partition_clock $chain $clock
        }
    }
    close $file
}

# CHAINS
set chains 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        set chains [expr {max($chains, $index + 1)}]
    }
}
set errors 0
set lengths {}
set report {}
set visited [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    set length 0
    set clocks [dict create]
    set path {}
    set problem ""
    set inverted 0
    while {$problem eq ""} {
        if {$net eq "NULL"} {
            set problem "open scan path after [llength $path] stops"
            break
        }
        set stops [next_stops $net $partitions]
        if {[llength $stops] == 0} {
            set problem "scan path open after [llength $path] flops"
            break
        }
        if {[llength $stops] > 1} {
            set problem "scan path branches to [llength $stops] stops after [llength $path] flops"
            break
        }
        lassign [lindex $stops 0] kind object parity
        set inverted [expr {$inverted ^ $parity}]
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$chain\]"} {
                set problem "ends on [$object getName]"
            }
            break
        }
        if {$kind eq "flop"} {
            set name [$object getName]
            if {[dict exists $visited $name]} {
                set problem "flop $name already in chain [dict get $visited $name]"
                break
            }
            dict set visited $name $chain
            lappend path $name
            incr length
            dict incr clocks [clock_source [[$object findITerm CLK] getNet]]
            set net [[$object findITerm Q] getNet]
        } else {
            set inst [$object getInst]
            regexp {\[(\d+)\]} [[$object getMTerm] getName] -> inner
            if {![dict exists $partition_length $inner]} {
                set problem "no length known for [$inst getName] scan_in\[$inner\]"
                break
            }
            lappend path "[$inst getName]/$inner"
            incr length [dict get $partition_length $inner]
            set clock [clock_source [[$inst findITerm clk] getNet]]
            dict incr clocks $clock [dict get $partition_length $inner]
            set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
        }
    }
    if {$problem eq "" && $length == 0} {
        set problem "no flops"
    }
    if {$problem eq "" && $inverted} {
        set problem "inverting scan path"
    }
    if {$problem eq "" && [dict size $clocks] != 1} {
        set problem "mixed clocks"
    }
    set clock_text [join [lmap {clock count} $clocks {expr {[dict size $clocks] == 1 ? $clock : "$clock:$count"}}] ,]
    set line [format "chain %d length %d clock %s first %s last %s" $chain $length \
        [string map {" " _} $clock_text] [string map {\\ ""} [lindex $path 0]] [string map {\\ ""} [lindex $path end]]]
    if {$problem ne ""} {
        append line " ERROR $problem"
        incr errors
    }
    puts $line
    lappend report $line
    lappend lengths $length
}

# MACROS
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SCAN_SRAM)} {
        incr macros
    }
}
lappend report "macros $macros $::env(SCAN_SRAM)"
puts "macros $macros $::env(SCAN_SRAM)"

# RESULTS
set file [open $results/chains.txt w]
puts $file [join $report "\n"]
close $file
set file [open $results/chains.svh w]
puts $file "localparam int CHAINS = $chains;"
puts $file "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $file "localparam int MACROS = $macros;"
close $file

if {$chains == 0 || $errors > 0} {
    puts "scan trace failed: $chains chains, $errors with errors"
    exit 1
}
