# ============================================================================
# handoff_readback.tcl : abstract and timing models read back
# ============================================================================

set views $::env(HANDOFF_CHECK_DIR)
set name  $::env(DESIGN_NAME)
set failures {}

# Each fault is printed as found and counted in the verdict.
proc fail {message} {
    puts "handoff readback: fault: $message"
    lappend ::failures $message
}

proc view_file {suffix} {
    set path $::views/$::name$suffix
    if {![file isfile $path]} {
        error "handoff readback: no view at $path"
    }
    return $path
}

# ----------------------------------------------------------------------------
# Expected ports
# ----------------------------------------------------------------------------

proc bus {prefix width direction} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$prefix\[$bit\]" $direction
    }
    return $bits
}

# Every port of the interface with its direction
set expected {}
for {set port 0} {$port < 8} {incr port} {
    dict set expected cmd${port}_valid input
    dict set expected cmd${port}_ready output
    set expected [dict merge $expected [bus cmd${port}_data 72 input]]
}
for {set channel 0} {$channel < 8} {incr channel} {
    dict set expected chan${channel}_valid output
    dict set expected chan${channel}_ready input
    set expected [dict merge $expected [bus chan${channel}_data 73 output]]
}
dict set expected rsp_valid output
dict set expected rsp_ready input
set expected [dict merge $expected [bus rsp_data 32 output]]
dict set expected clk     input
dict set expected rst_n   input
dict set expected scan_en input
set expected [dict merge $expected [bus scan_in 8 input] [bus scan_out 8 output]]

# Planned edge and layers of a port
proc planned_side {port} {
    switch -glob $port {
        cmd*    { return {west {M4 M6}} }
        chan*   { return {east {M4 M6}} }
        rsp*    { return {east {M4 M6}} }
        default { return {north {M5 M7}} }
    }
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef [view_file .lef]

set master NULL
foreach library [[ord::get_db] getLibs] {
    set found [$library findMaster $name]
    if {$found ne "NULL"} {
        set master $found
    }
}
if {$master eq "NULL"} {
    error "handoff readback: the abstract holds no macro $name"
}
if {[$master getType] ne "BLOCK"} {
    fail "the abstract's class is [$master getType], not BLOCK"
}
set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]
puts [format "handoff readback: abstract %.2f x %.2f um" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

# Signal pins on their planned edges and layers
set seen {}
set north_of {}
foreach mterm [$master getMTerms] {
    set port [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $expected $port]} {
        fail "the abstract has a pin $port that the interface does not"
        continue
    }
    dict set seen $port 1
    set direction [string tolower [$mterm getIoType]]
    if {$direction ne [dict get $expected $port]} {
        fail "pin $port is $direction, not [dict get $expected $port]"
    }
    lassign [planned_side $port] edge layers
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    if {[llength $boxes] != 1} {
        fail "pin $port has [llength $boxes] shapes, not one"
        continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set found none
    if {[$box xMin] == 0}       { set found west }
    if {[$box xMax] == $width}  { set found east }
    if {[$box yMax] == $height} { set found north }
    if {[$box yMin] == 0}       { set found south }
    if {$found ne $edge} {
        fail "pin $port is on the $found edge, not the $edge edge"
    } elseif {$layer ni $layers} {
        fail "pin $port is on $layer, not on $layers"
    }
    if {[regexp {^(cmd[0-7]|chan[0-7]|rsp)_} $port -> group]} {
        dict lappend north_of $group [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$port eq "clk" && abs(([$box xMin] + [$box xMax]) / 2.0 - $width / 2.0) > 0.05 * $width} {
        fail [format "clk is at x %.2f um, more than 5%% of the width from the middle of the north edge" \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
    }
}
dict for {port direction} $expected {
    if {![dict exists $seen $port]} {
        fail "the abstract has no pin $port"
    }
}

# Port 0 and channel 0 at the north end, the response south of channel 7
set order {cmd0 cmd1 cmd2 cmd3 cmd4 cmd5 cmd6 cmd7}
set results {chan0 chan1 chan2 chan3 chan4 chan5 chan6 chan7 rsp}
foreach groups [list $order $results] {
    foreach upper [lrange $groups 0 end-1] lower [lrange $groups 1 end] {
        if {![dict exists $north_of $upper] || ![dict exists $north_of $lower]} {
            continue
        }
        if {[tcl::mathfunc::min {*}[dict get $north_of $upper]] <= [tcl::mathfunc::max {*}[dict get $north_of $lower]]} {
            fail "pins of $upper do not all lie north of those of $lower"
        }
    }
}

# Supply pins on M9 only
foreach {supply kind} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $supply]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $kind} {
        fail "the abstract has no $kind pin $supply"
        continue
    }
    set stripes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "M9"} {
                fail "supply pin $supply has a shape on [[$box getTechLayer] getName]"
            }
            incr stripes
        }
    }
    puts "handoff readback: $supply has $stripes shapes on M9"
    if {$stripes == 0} {
        fail "supply pin $supply has no shape"
    }
}

# Obstructions over the whole block on M1 to M7 and on no other layer. A
# layer counts as covered only by one box over the whole outline, because
# the top's router may cross any strip that is left open.
set spans {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
        fail "the abstract obstructs $layer, which the top's supply mesh must cross"
        continue
    }
    dict lappend spans $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $spans $layer]} {
        fail "the abstract does not obstruct $layer"
        continue
    }
    set whole 0
    set area 0.0
    foreach span [dict get $spans $layer] {
        lassign $span x0 y0 x1 y1
        if {$x0 <= 0 && $y0 <= 0 && $x1 >= $width && $y1 >= $height} {
            set whole 1
        }
        set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
    }
    if {!$whole} {
        set x0 [tcl::mathfunc::min {*}[lmap span [dict get $spans $layer] {lindex $span 0}]]
        set y0 [tcl::mathfunc::min {*}[lmap span [dict get $spans $layer] {lindex $span 1}]]
        set x1 [tcl::mathfunc::max {*}[lmap span [dict get $spans $layer] {lindex $span 2}]]
        set y1 [tcl::mathfunc::max {*}[lmap span [dict get $spans $layer] {lindex $span 3}]]
        fail [format "the obstruction on %s spans (%.3f %.3f) to (%.3f %.3f) um with %.1f%% of the block's area, not the whole block, so the top can route across the rest" \
            $layer [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
            [expr {100.0 * $area / (double($width) * $height)}]]
    }
}

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

# Each model is read by itself, with its corner's nominal voltage.
set voltages {slow 0.63 typical 0.70 fast 0.77}
dict for {corner voltage} $voltages {
    set path [view_file _$corner.lib]
    set file [open $path r]
    set text [read $file]
    close $file
    if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> nominal]} {
        fail "the $corner model states no nominal voltage"
    } elseif {abs($nominal - $voltage) > 0.001} {
        fail "the $corner model is at $nominal V, not at its corner's $voltage V"
    }

    read_liberty $path
    set library [sta::find_liberty ${name}_$corner]
    if {$library eq "NULL"} {
        fail "$path holds no library ${name}_$corner"
        continue
    }
    set cell [$library find_liberty_cell $name]
    if {$cell eq "NULL"} {
        fail "the $corner model has no cell $name"
        continue
    }

    set ports {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_pwr_gnd]} {
            continue
        }
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend ports [[$members next] name]
            }
            $members finish
        } else {
            lappend ports [$port name]
        }
    }
    $iterator finish

    # The insertion delay arcs of the clock have no related pin.
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        set from [expr {[$arc_set from] eq "NULL" ? "" : [[$arc_set from] name]}]
        dict lappend arcs [[$arc_set to] name] [list $from [$arc_set role]]
    }

    set checked 0
    foreach port $ports {
        if {![dict exists $expected $port]} {
            fail "the $corner model has a pin $port that the interface does not"
            continue
        }
        set direction [get_property [get_lib_pins "${name}_$corner/$name/$port"] direction]
        if {$direction ne [dict get $expected $port]} {
            fail "pin $port of the $corner model is $direction, not [dict get $expected $port]"
        }
        set roles {}
        if {[dict exists $arcs $port]} {
            foreach arc [dict get $arcs $port] {
                lassign $arc from role
                if {$from eq "clk"} {
                    lappend roles $role
                }
            }
        }

        if {$port eq "clk"} {
            foreach role {{min clock tree path} {max clock tree path}} {
                if {[list {} $role] ni [dict get $arcs clk]} {
                    fail "clk of the $corner model has no $role arc"
                }
            }
            set needed {}
        } elseif {$direction eq "input"} {
            set needed {setup hold}
        } else {
            set needed {{Reg Clk to Q}}
        }
        foreach role $needed {
            if {$role ni $roles} {
                fail "pin $port of the $corner model has no $role arc from clk"
            }
        }
        incr checked
    }
    dict for {port direction} $expected {
        if {$port ni $ports} {
            fail "the $corner model has no pin $port"
        }
    }
    if {![regexp {pin\("clk"\)\s*\{\s*direction\s*:\s*input;\s*clock\s*:\s*true;} $text]} {
        fail "clk of the $corner model is not a clock"
    }
    puts "handoff readback: $corner model, $checked pins, [llength [$cell timing_arc_sets]] arcs"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures] > 0} {
    puts "handoff readback: FAIL ([llength $failures] faults in the abstract and the models, the first: [lindex $failures 0])"
    exit 1
}
puts "handoff readback: PASS"
