read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set out [open $::env(IMAGE_BOXES) w]

# OUTLINE
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# INSTANCES
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { continue }
    set master [$inst getMaster]
    set class [$master getType]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match "*FILL*" $class] || [string match "*TAP*" $class]} {
        continue
    } elseif {[string match "*clkbuf*" [$master getName]] || [string match "*slgcp*" [$master getName]]} {
        set kind clock
    } else {
        set kind cell
    }
    set box [$inst getBBox]
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# PINS
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} { continue }
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            puts $out "pin [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
    }
}
close $out
