# ============================================================================
# layout_boxes.tcl : outline, cells and pins of a database as boxes
# ============================================================================

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# instances by kind
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box    [$inst getBBox]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match SDFH* [$master getName]]} {
        set kind flop
    } else {
        set kind cell
    }
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# signal pins
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}

close $out
exit
