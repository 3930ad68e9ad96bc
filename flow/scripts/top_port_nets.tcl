# PORT NET NAMES
# A port's net must carry the port's name, since the Verilog netlist joins a port to the net of its own
# name. The gap crossings move an output port onto its trunk, and left the driver's net with the port's
# name: the written netlist then drove the port from both the cell and the crossing buffer, a loop (82
# outputs in sign-off S7). Each such pair of nets swaps names here.
proc name_port_nets {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        set name [$bterm getName]
        if {$net eq "NULL" || [$net getName] eq $name} {
            continue
        }
        set other [$block findNet $name]
        if {$other ne "NULL"} {
            $other rename "${name}_gap_driver"
        }
        $net rename $name
        incr renamed
    }
    puts "port nets renamed $renamed"
    return $renamed
}
