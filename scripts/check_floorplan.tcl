# ============================================================================
# check_floorplan.tcl : floorplan and scan rules on the placed block
# ============================================================================

# The flow settings come from the environment that flow/flow.mk exports. A
# missing setting, or any error here, fails the check.

set failures {}
proc fail {message} {
    lappend ::failures $message
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "check_floorplan: flow setting $name is missing"
    }
    return $::env($name)
}

read_db [setting CHECK_ODB]
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set used 0.0
foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
        continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
set target      [setting CORE_UTILIZATION]
puts [format "utilization: %.1f%% of %.0f um2 (target %s%%)" $utilization $core_area $target]
set ceiling     [expr {$target + [setting UTILIZATION_GROWTH]}]

# A utilization out of range is reported as open while the utilization row
# of the open items lists a placed figure ("NN.NN% placed") and the measured
# figure, rounded to two decimals as the layout-targets check prints it, is
# not above it. Both the globally placed and the legalized database are held
# to that figure. Without the row, with no placed figure or more than one in
# it, or with an unreadable list, the check fails.
proc pending_row {key} {
    set channel [open [setting CHECK_PENDING]]
    set rows [split [read $channel] "\n"]
    close $channel
    foreach row $rows {
        if {[lindex [split [string trim $row]] 0] eq $key} {
            return $row
        }
    }
    return ""
}

if {$utilization < $target - 1.0 || $utilization > $ceiling} {
    set pending  [setting CHECK_PENDING]
    set measured [format %.2f $utilization]
    set message  [format "utilization %s%% is outside %.1f%% to %.1f%%" $measured [expr {$target - 1.0}] $ceiling]
    set row      [pending_row utilization]
    set listed   [regexp -all -inline {\m[0-9]+\.[0-9]{2}(?=% placed\M)} $row]
    if {$row eq ""} {
        fail $message
    } elseif {[llength $listed] != 1} {
        fail "$message, and the utilization row of $pending lists [llength $listed] placed figures, not one"
    } elseif {$measured > $listed} {
        fail "$message, above the $listed% placed that $pending lists"
    } else {
        puts "OPEN $message, listed in $pending up to $listed% placed"
    }
}

foreach {axis size} [list CORE_WIDTH [$core dx] CORE_HEIGHT [$core dy]] {
    if {abs([um $size] - [setting $axis]) > 0.001} {
        fail [format "core %s %.3f um, not the frozen %s um" [string tolower [string range $axis 5 end]] [um $size] [setting $axis]]
    }
}

set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - [setting DIE_ASPECT_RATIO]) > 0.001} {
    fail [format "die aspect ratio %.4f, not %s" $ratio [setting DIE_ASPECT_RATIO]]
}
foreach {axis size} [list width [$die dx] height [$die dy]] {
    set frozen [expr {[setting CORE_[string toupper $axis]] + 2 * [setting CORE_MARGIN]}]
    if {abs([um $size] - $frozen) > 0.001} {
        fail [format "die %s %.3f um, not the frozen %.2f um" $axis [um $size] $frozen]
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

if {[llength $macros] != 23} {
    fail "[llength $macros] macros, not 23"
}

# The pins of every macro lie on its west edge, east once mirrored.
proc pin_side {inst} {
    switch [$inst getOrient] {
        R0 - MX  { return west }
        MY - R180 { return east }
    }
    return none
}

set channel   [expr {round([setting PIN_CHANNEL_WIDTH] * $dbu)}]
set min_strip [expr {round([setting MIN_LOGIC_STRIP] * $dbu)}]
foreach inst $macros {
    set name [plain_name $inst]
    set box  [$inst getBBox]
    set side [pin_side $inst]
    if {$side eq "none"} {
        fail "macro $name is turned by 90 degrees ([$inst getOrient])"
        continue
    }

    # Pins face a channel or logic, never the back of a macro or the outline
    if {$side eq "west"} {
        set front_low  [expr {[$box xMin] - $channel}]
        set front_high [$box xMin]
        if {[$box xMin] - [$core xMin] < $channel} {
            fail "macro $name faces the west edge of the core"
        }
    } else {
        set front_low  [$box xMax]
        set front_high [expr {[$box xMax] + $channel}]
        if {[$core xMax] - [$box xMax] < $channel} {
            fail "macro $name faces the east edge of the core"
        }
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$box yMin] >= [$other_box yMax]} {
            continue
        }
        if {[$other_box xMin] < $front_high && $front_low < [$other_box xMax]} {
            set other_side [pin_side $other]
            if {$other_side eq $side || $other_side eq "none"} {
                fail "macro $name faces the back of [plain_name $other]"
            }
        }
    }

    # Short rows at the north and south edges
    foreach gap [list [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
        if {$gap > 0 && $gap < $min_strip} {
            fail [format "macro %s leaves a strip of %.2f um at the core edge" $name [um $gap]]
        }
    }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halo [expr {round([setting MACRO_HALO] * $dbu)}]
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [plain_name $inst]]
}

proc overlaps {box keepout} {
    lassign $keepout x0 y0 x1 y1
    return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

set crowded 0
foreach row [$block getRows] {
    foreach keepout $keepouts {
        if {[overlaps [$row getBBox] $keepout]} {
            incr crowded
            if {$crowded <= 5} {
                fail "row [$row getName] enters the keep-out of [lindex $keepout 4]"
            }
        }
    }
}
# Cells are held to the keep-outs once they are legalized. Before that, the
# rows alone are.
set legalized [setting CHECK_LEGALIZED]
foreach inst $cells {
    if {![$inst isPlaced]} {
        fail "cell [plain_name $inst] is not placed"
        continue
    }
    if {!$legalized} {
        continue
    }
    foreach keepout $keepouts {
        if {[overlaps [$inst getBBox] $keepout]} {
            incr crowded
            if {$crowded <= 5} {
                fail "cell [plain_name $inst] lies in the keep-out of [lindex $keepout 4]"
            }
        }
    }
}
puts "keep-outs: $crowded intrusions"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Edge, layers and box of one port pin
proc pin_place {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "check_floorplan: no port $name"
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        return [list none {} {}]
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set die [[ord::get_db_block] getDieArea]
    set edge none
    if {[$box xMin] == [$die xMin]} { set edge west }
    if {[$box xMax] == [$die xMax]} { set edge east }
    if {[$box yMax] == [$die yMax]} { set edge north }
    if {[$box yMin] == [$die yMin]} { set edge south }
    return [list $edge [[$box getTechLayer] getName] $box]
}

set ordered {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    switch -glob $name {
        cmd*  { set edge west;  set layers {M4 M6} }
        chan* { set edge east;  set layers {M4 M6} }
        rsp*  { set edge east;  set layers {M4 M6} }
        default { set edge north; set layers {M5 M7} }
    }
    lassign [pin_place $name] found layer box
    if {$found ne $edge} {
        fail "pin $name is on the $found edge, not the $edge edge"
    } elseif {$layer ni $layers} {
        fail "pin $name is on $layer, not on $layers"
    }
    if {$found ne "none" && [regexp {^(cmd|chan)([0-9])_} $name -> kind index]} {
        dict lappend ordered $kind$index [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$found ne "none" && [string match rsp* $name]} {
        dict lappend ordered rsp [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}

# Port 0 and channel 0 at the north end, the response south of channel 7
foreach {upper lower} {cmd0 cmd1 cmd1 cmd2 cmd2 cmd3 cmd3 cmd4 cmd4 cmd5 cmd5 cmd6 cmd6 cmd7
                       chan0 chan1 chan1 chan2 chan2 chan3 chan3 chan4 chan4 chan5 chan5 chan6
                       chan6 chan7 chan7 rsp} {
    if {![dict exists $ordered $upper] || ![dict exists $ordered $lower]} {
        fail "pins of $upper or $lower are missing"
    } elseif {[tcl::mathfunc::min {*}[dict get $ordered $upper]] <= [tcl::mathfunc::max {*}[dict get $ordered $lower]]} {
        fail "pins of $upper do not all lie north of those of $lower"
    }
}

lassign [pin_place clk] edge layer box
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
if {$edge eq "north" && abs(([$box xMin] + [$box xMax]) / 2 - $middle) > 0.05 * [$die dx]} {
    fail "clk is not near the middle of the north edge"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_signal [$tech findLayer [setting MAX_ROUTING_LAYER]]
set limit      [$tech findLayer M7]
if {[$top_signal getRoutingLevel] > [$limit getRoutingLevel]} {
    fail "signals may route on [setting MAX_ROUTING_LAYER], above M7"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [$limit getRoutingLevel]} {
                fail "pin [$bterm getName] is above M7"
            }
        }
    }
}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "no $net_name net"
        continue
    }
    set layers {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict set layers [[$wire getTechLayer] getName] 1
            }
        }
    }
    foreach layer {M1 M5 M6 M7 M8 M9} {
        if {![dict exists $layers $layer]} {
            fail "$net_name has no straps on $layer"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getSWires]]} {
        fail "signal net [plain_name $net] has special wires"
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Scan pins reached from a net, through buffers and inverters, each as a
# pair of kind (pin or port) and object
proc reach {net pin_name {port_name ""}} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$port_name ne ""} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port_name} {
                    lappend found [list port $bterm]
                }
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq $pin_name} {
                lappend found [list pin $iterm]
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set flops [$inst getName] 0
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        fail "flop [plain_name $inst] has no scan ($master)"
    }
}

set lengths {}
set chains  [setting SCAN_CHAINS]
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$chain\] drives nothing"
        continue
    }
    set net    [$port getNet]
    set length 0
    while 1 {
        set next [reach $net SI "scan_out\[$chain\]"]
        if {[llength $next] != 1} {
            fail "chain $chain breaks after $length flops ([llength $next] successors)"
            break
        }
        lassign [lindex $next 0] kind next
        if {$kind eq "port"} {
            break
        }
        set flop [[$next getInst] getName]
        if {![dict exists $flops $flop] || [dict get $flops $flop]} {
            fail "chain $chain reaches [plain_name [$next getInst]] twice or off the scan flops"
            break
        }
        dict set flops $flop 1
        incr length
        set net [[[$next getInst] findITerm QN] getNet]
        if {$net eq "NULL"} {
            fail "chain $chain ends at [plain_name [$next getInst]]"
            break
        }
    }
    lappend lengths $length
}
puts "scan chains: $lengths"

set loose [llength [lsearch -all [dict values $flops] 0]]
if {$loose} {
    fail "$loose scan flops are on no chain"
}
if {[llength $lengths] == $chains} {
    set longest  [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest - $shortest > max(1, 0.01 * $longest)} {
        fail "chain lengths run from $shortest to $longest"
    }
}

set scan_enable [$block findBTerm scan_en]
set enabled [llength [reach [$scan_enable getNet] SE]]
set expected 0
foreach inst $cells {
    if {[[$inst getMaster] findMTerm SE] ne "NULL"} {
        incr expected
    }
}
if {$enabled != $expected} {
    fail "scan_en reaches $enabled of $expected SE pins"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
}
if {[llength $failures] > 50} {
    puts "FAIL ... and [expr {[llength $failures] - 50}] more"
}
if {[llength $failures]} {
    error "check_floorplan: [llength $failures] failures"
}
puts "check_floorplan: pass"
