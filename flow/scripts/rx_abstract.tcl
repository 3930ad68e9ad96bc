read_db $::env(RX_BUILD)/final/prx_rx.odb
set block [ord::get_db_block]
set views $::env(RX_BUILD)/views
set lef $views/prx_rx.lef
file mkdir $views
file delete $lef

proc area_of {areas pin} {
    if {[dict exists $areas $pin]} {
        return [dict get $areas $pin]
    }
    return 0.0
}

# CELL ANTENNA DATA
# The Tcl binding of getGateArea and getDiffArea cannot return their lists, so the values are read from the
# cell LEF that the database writes out. A pin counts its largest entry over layers, as check_antennas does.
set cell_lef $views/prx_rx_cells.lef
set gate_area [dict create]
set diff_area [dict create]
foreach library [[ord::get_db] getLibs] {
    odb::write_macro_lef $library $cell_lef
    set channel [open $cell_lef r]
    set master ""
    set pin ""
    foreach line [split [read $channel] "\n"] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            MACRO {
                set master [lindex $words 1]
            }
            PIN {
                set pin $master/[lindex $words 1]
                set model OXIDE1
            }
            ANTENNAMODEL {
                set model [lindex $words 1]
            }
            ANTENNAGATEAREA - ANTENNADIFFAREA {
                set area [lindex $words 1]
                if {$pin eq "" || ![string is double -strict $area]} {
                    error "cell LEF of [$library getName]: cannot read '[string trim $line]'"
                }
                if {[lindex $words 0] eq "ANTENNADIFFAREA"} {
                    dict set diff_area $pin [expr {max($area, [area_of $diff_area $pin])}]
                } elseif {$model eq "OXIDE1"} {
                    dict set gate_area $pin [expr {max($area, [area_of $gate_area $pin])}]
                }
            }
        }
    }
    close $channel
}
file delete $cell_lef
if {[dict size $gate_area] == 0 || [dict size $diff_area] == 0} {
    error "cell LEF: [dict size $gate_area] pins with gate area, [dict size $diff_area] with diffusion area"
}

# PORT NET SUMS
# Every cell pin on a port's net counts, so an output's net carries its driver's diffusion and the gates of
# any loads inside the partition.
set port_area [dict create]
set empty_ports {}
set diode_ports 0
set largest_gate 0.0
set largest_port ""
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set port [$bterm getName]
    set gate 0.0
    set diff 0.0
    set diode 0
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            set cell [[$iterm getInst] getMaster]
            set pin [$cell getName]/[[$iterm getMTerm] getName]
            set gate [expr {$gate + [area_of $gate_area $pin]}]
            set diff [expr {$diff + [area_of $diff_area $pin]}]
            if {[$cell getType] eq "CORE_ANTENNACELL"} {
                set diode 1
            }
        }
    }
    incr diode_ports $diode
    if {$gate == 0.0 && $diff == 0.0} {
        puts "no gate or diffusion area on the net of [string tolower [$bterm getIoType]] $port"
        lappend empty_ports $port
    }
    if {$gate > $largest_gate} {
        set largest_gate $gate
        set largest_port $port
    }
    dict set port_area $port [list $gate $diff]
}
if {[llength $empty_ports]} {
    error "[llength $empty_ports] signal ports without antenna data: [lrange $empty_ports 0 9]"
}

# ABSTRACT
# Occupied layers are blocked whole, so the top routes no signal over the
# partition and joins its Metal5 supply pins from TopMetal1.
set plain_lef $views/prx_rx_abstract.lef
write_abstract_lef -bloat_occupied_layers $plain_lef
set channel [open $plain_lef r]
set lines [split [read $channel] "\n"]
close $channel

# PIN ANTENNA DATA
# The values go after each signal pin's USE line, where the kit's cell LEF has them, and the rest of the
# file stays as written. ANTENNADIFFAREA belongs to no oxide model, so it comes first.
set macros 0
set pin ""
set written [dict create]
set output {}
foreach line $lines {
    set text [string trim $line]
    if {[regexp {^MACRO (\S+)$} $text -> name]} {
        if {$name ne [$block getName]} {
            error "$plain_lef: unexpected macro $name"
        }
        incr macros
    } elseif {[regexp {^PIN (\S+)$} $text -> name]} {
        if {$pin ne ""} {
            error "$plain_lef: pin $name starts inside pin $pin"
        }
        set pin $name
        set use ""
    } elseif {$pin ne "" && $text eq "END $pin"} {
        if {$use eq ""} {
            error "$plain_lef: pin $pin has no USE line"
        }
        set pin ""
    } elseif {$pin ne "" && [string match ANTENNA* $text]} {
        error "$plain_lef: pin $pin already has antenna data"
    } elseif {$pin ne "" && [regexp {^USE (\S+) ;$} $text -> use] && $use ni {POWER GROUND}} {
        if {![dict exists $port_area $pin] || [dict exists $written $pin]} {
            error "$plain_lef: signal pin $pin is no signal port of [$block getName], or appears twice"
        }
        lassign [dict get $port_area $pin] gate diff
        lappend output $line \
            [format "    ANTENNADIFFAREA %.4f ;" $diff] \
            "    ANTENNAMODEL OXIDE1 ;" \
            [format "    ANTENNAGATEAREA %.4f ;" $gate]
        dict set written $pin 1
        continue
    }
    lappend output $line
}
if {$macros != 1 || $pin ne ""} {
    error "$plain_lef: $macros macros read, pin '$pin' not ended"
}
if {[dict size $written] != [dict size $port_area]} {
    set missing [dict keys [dict remove $port_area {*}[dict keys $written]]]
    error "$plain_lef: no signal pin for [llength $missing] ports: [lrange $missing 0 9]"
}

set channel [open $lef w]
puts -nonewline $channel [join $output "\n"]
close $channel
file delete $plain_lef
puts [format "antenna data on %d signal pins, largest gate area %.4f um2 (%s), %d pins with a diode" \
    [dict size $written] $largest_gate $largest_port $diode_ports]
