# ============================================================================
# handoff_pins.tcl : pin and supply strap tables for integration
# ============================================================================

set odb    $::env(PINS_ODB)
set target $::env(PINS_TABLE)
set run    $::env(PINS_RUN)
if {![file isfile $odb]} {
    error "handoff pins: no database at $odb"
}
read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# A table in reStructuredText, each column as wide as its widest entry
proc table {header rows} {
    set widths [lmap title $header {string length $title}]
    foreach values $rows {
        set widths [lmap width $widths value $values {expr {max($width, [string length $value])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach values [list $header {*}$rows] {
        lappend lines [string trimright [join [lmap width $widths value $values {format "%-${width}s" $value}] "  "]]
        if {$values eq $header} {
            lappend lines $rule
        }
    }
    lappend lines $rule
    return [join $lines \n]
}

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------

# Edge, layer and centre of every signal pin
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        error "handoff pins: [$bterm getName] has [llength $bpins] pins"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set edge none
    if {[$box xMin] == [$die xMin]} { set edge west }
    if {[$box xMax] == [$die xMax]} { set edge east }
    if {[$box yMax] == [$die yMax]} { set edge north }
    if {[$box yMin] == [$die yMin]} { set edge south }
    if {$edge eq "none"} {
        error "handoff pins: [$bterm getName] is on no edge"
    }
    set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    set name [$bterm getName]
    if {[regexp {^(cmd[0-7]|chan[0-7]|rsp)_} $name -> group]} {
    } else {
        set group $name
    }
    dict lappend pins $group [list $name $edge [[$box getTechLayer] getName] $along]
}

# West and east pins by port, north pins one by one, each group in order
# from north to south or from west to east
set rows {}
foreach edge {west east north} {
    set groups {}
    dict for {group members} $pins {
        if {[lindex $members 0 1] eq $edge} {
            set sorted [lsort -real -index 3 -decreasing $members]
            if {$edge eq "north"} {
                set sorted [lsort -real -index 3 $members]
            }
            lappend groups [list $group [lindex $sorted 0 3] $sorted]
        }
    }
    set order [expr {$edge eq "north" ? "-increasing" : "-decreasing"}]
    foreach entry [lsort -real -index 1 $order $groups] {
        lassign $entry group start sorted
        set layers [lsort -unique [lmap pin $sorted {lindex $pin 2}]]
        set first [lindex $sorted 0]
        set last  [lindex $sorted end]
        set step  -
        if {[llength $sorted] > 1} {
            set step [format %.3f [expr {abs([lindex $last 3] - [lindex $first 3]) / double([llength $sorted] - 1) / $dbu}]]
        }
        lappend rows [list $group $edge [llength $sorted] [join $layers ,] \
            [um [lindex $first 3]] [um [lindex $last 3]] $step [lindex $first 0] [lindex $last 0]]
    }
}
set pin_table [table {Group Edge Pins Layers "From (um)" "To (um)" "Step (um)" First Last} $rows]

# ----------------------------------------------------------------------------
# Supply straps on M8 and M9
# ----------------------------------------------------------------------------

set rows {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "handoff pins: no $net_name net"
    }
    foreach layer_name {M8 M9} {
        set centres {}
        set width_set {}
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
                    continue
                }
                if {[$wire getDX] > [$wire getDY]} {
                    set direction horizontal
                    lappend centres [expr {([$wire yMin] + [$wire yMax]) / 2}]
                    dict set width_set [$wire getDY] 1
                } else {
                    set direction vertical
                    lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2}]
                    dict set width_set [$wire getDX] 1
                }
            }
        }
        set centres [lsort -unique -integer $centres]
        if {[llength $centres] < 2} {
            error "handoff pins: $net_name has [llength $centres] straps on $layer_name"
        }
        set steps [lsort -unique -integer [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] {expr {$b - $a}}]]
        if {[llength $steps] != 1} {
            error "handoff pins: the $layer_name straps of $net_name are not evenly spaced ([lmap step $steps {um $step}] um)"
        }
        lappend rows [list $net_name $layer_name $direction \
            [join [lmap width [dict keys $width_set] {um $width}] ,] [um [lindex $centres 0]] [um $steps] [llength $centres]]
    }
}
set strap_table [table {Net Layer Direction "Width (um)" "First (um)" "Pitch (um)" Straps} $rows]

# ----------------------------------------------------------------------------
# Table file
# ----------------------------------------------------------------------------

set file [open $target w]
puts $file ".. ==========================================================================="
puts $file ".. [file tail $target] : pins and supply straps of the final database"
puts $file ".. ==========================================================================="
puts $file ".. Generated by scripts/handoff_pins.tcl from the final database of run $run"
puts $file ".. (make handoff-pins); not edited by hand."
puts $file ""
puts $file "The die of run $run is [um [$die dx]] x [um [$die dy]] um. The signal pins are"
puts $file "listed below by port, from north to south on the west and east edges and from"
puts $file "west to east on the north edge. Positions are pin centres along the edge, in um"
puts $file "from the south-west corner of the die."
puts $file ""
puts $file $pin_table
puts $file ""
puts $file "The supply straps on M8 and M9 are listed below with the centre of the first"
puts $file "strap and the pitch."
puts $file ""
puts $file $strap_table
close $file
puts "handoff pins: tables written to $target"
