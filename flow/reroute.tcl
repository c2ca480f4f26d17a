# ============================================================================
# reroute.tcl : nets that do not reach a macro pin, routed again
# ============================================================================

# Sourced by flow/finish.tcl after it reads the ECO stage's database. The
# detailed router can end a wire short of a pin of a mirrored SRAM and
# report no violation; the store banks placed MY, whose pins face the pins
# of the bank across the channel, are where this has been found. Every
# signal pin of every macro is checked: its net's routed wire must have a
# rectangle on the pin's layer (a wire segment, or a via whose bottom layer
# it is) that touches the pin's box. Each net that fails loses its wire and
# keeps its guides, and the detailed router routes it again while every
# other net keeps its wires. The check then runs again, and a pin that is
# still not reached stops the stage, as does a database with no macro pin
# to check.

proc macro_pin_reached {iterm net} {
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} {
                lappend layers [$layer getName]
            }
        }
    }
    set pin  [$iterm getBBox]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    while {[$paths getNextPath $path]} {
        set path_shape [odb::dbWirePathShape]
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer ni $layers} {
                continue
            }
            if {[$shape xMin] <= [$pin xMax] && [$shape xMax] >= [$pin xMin] &&
                [$shape yMin] <= [$pin yMax] && [$shape yMax] >= [$pin yMin]} {
                return 1
            }
        }
    }
    return 0
}

# Returns the nets with a macro pin that their wire does not reach, and
# prints one line for each such pin.
proc macro_pins_not_reached {} {
    set block   [ord::get_db_block]
    set checked 0
    set nets    {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                continue
            }
            incr checked
            if {![macro_pin_reached $iterm $net]} {
                set pin [$iterm getBBox]
                puts [format "reroute: %s does not reach %s/%s at (%.3f, %.3f) um" \
                          [$net getName] [$inst getName] [[$iterm getMTerm] getName] \
                          [expr {[$pin xMin] / 1000.0}] [expr {[$pin yMin] / 1000.0}]]
                if {$net ni $nets} {
                    lappend nets $net
                }
            }
        }
    }
    if {$checked == 0} {
        error "reroute: no macro signal pin to check"
    }
    puts "reroute: $checked macro signal pins checked, [llength $nets] nets short of one"
    return $nets
}

proc reroute_open_macro_pins {} {
    set nets [macro_pins_not_reached]
    if {[llength $nets] == 0} {
        return
    }
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts "reroute: [$net getName] opened"
    }
    detailed_route -output_drc $::env(FLOW_BUILD_DIR)/final/reroute_drc.rpt \
                   -droute_end_iter 64 \
                   -verbose 1
    if {![design_is_routed]} {
        error "reroute: nets are left unrouted"
    }
    if {[llength [macro_pins_not_reached]] != 0} {
        error "reroute: macro pins are still not reached after routing again"
    }
    puts "reroute: [llength $nets] nets routed again"
}
