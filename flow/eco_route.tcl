# ============================================================================
# eco_route.tcl : detailed route of the changed nets, ECO reports
# ============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl
source $::env(PROJECT_DIR)/flow/eco_areas.tcl
set ::clock_tree_built 1

set round   $::env(ECO_ROUND)
set reports $::env(FLOW_BUILD_DIR)/eco/round$round
set summary [open $reports/before.txt]
lassign [read -nonewline $summary] repair before electrical_before
close $summary

# A second round that has nothing to mend leaves the first round's database
# and reports as they are.
if {!$repair && $round > 1} {
    puts "eco_route: no second round"
    exit
}

if {$repair} {
    read_db $reports/repaired.odb
} else {
    read_db [stage_path eco]
}
read_constraints
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]

# Scan enable is held constant in both sign-off modes, so its paths are never
# timed there. The flow leaves it free for the shift paths and drops only its
# setup checks, which would otherwise take the repair at 900 MHz.
set_false_path -setup -from [get_ports scan_en]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

# On a database with wires, the router's first pass rips up and routes every
# regular net again, with the memory of a full route (run r07). Every net
# that keeps its wires is therefore held as a special net while the router
# runs. Its wire is detached and kept, and a copy of its shapes as special
# wires is what the router sees as fixed metal. The held nets get their own
# wires back after the route.
set held      [dict create]
set held_pins [dict create]

proc hold_net {net} {
    set wire  [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::new_dbWirePathItr]
    set path  [odb::new_dbWirePath]
    set piece [odb::new_dbWirePathShape]
    odb::dbWirePathItr_begin $paths $wire
    while {[odb::dbWirePathItr_getNextPath $paths $path]} {
        while {[odb::dbWirePathItr_getNextShape $paths $piece]} {
            set shape [odb::dbWirePathShape_shape_get $piece]
            if {[$shape isVia]} {
                set point [odb::dbWirePathShape_point_get $piece]
                set via   [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
    }
    odb::dbWire_detach $wire

    # The router checks the guides of special nets against their pins and
    # stops (DRT-0218), so the guides are kept aside too.
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides

    # The router writes no valid access point for a cell pin on a special
    # net and crashed on it (dbITerm::setAccessPoint). The held net's cell
    # pins are therefore disconnected during the route and reconnected after
    # it. Its ports stay, because a port without a net crashes the router too.
    set iterms [$net getITerms]
    foreach iterm $iterms {
        dict set ::held_pins [$iterm getName] [$net getName]
        $iterm disconnect
    }
    $net setSpecial
    dict set ::held [$net getName] [list $net $wire $guides $iterms]
}

# With reroute set, the net loses its old wire and is routed with the rest.
proc release_net {name reroute} {
    lassign [dict get $::held $name] net wire guides iterms
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm $iterms {
        $iterm connect $net
    }

    # A new guide goes to the head of the net's list, hence the reverse order.
    foreach guide [lreverse $guides] {
        lassign $guide layer via_layer x1 y1 x2 y2 congested jumper connected
        set copy [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
        $copy setIsJumper $jumper
        $copy setIsConnectedToTerm $connected
    }
    if {$reroute} {
        odb::dbWire_destroy $wire
    } else {
        odb::dbWire_attach $wire $net
    }
    dict unset ::held $name
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# A routed database can stop the router with DRT-1231 (a pin without an
# access point) on nets that the repair did not touch. Those nets are
# released, lose their wires and are routed again.
proc route_changed_nets {reports} {
    for {set attempt 0} {$attempt < 3} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {
            detailed_route -output_drc $reports/drc.rpt \
                           -droute_end_iter 64 \
                           -verbose 1
        } message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {![string match "*DRT-1231*" $message]} {
            error $message
        }
        set names {}
        set words {}
        foreach line [split $output \n] {
            if {[string match "*DRT-1231*" $line]} {
                lappend words {*}[regexp -all -inline {[^\s,'"()]+} $line]
            }
        }
        foreach word $words {
            if {[dict exists $::held $word]} {
                lappend names $word
            } elseif {[dict exists $::held_pins $word]} {
                lappend names [dict get $::held_pins $word]
            }
        }
        if {[llength $names] == 0} {
            error $message
        }
        foreach name [lsort -unique $names] {
            release_net $name 1
        }
        puts "eco_route: DRT-1231, [llength [lsort -unique $names]] more nets routed again"
    }
    error "eco_route: DRT-1231 after $attempt rounds"
}

if {$repair} {
    set listing [open $reports/touched.txt]
    set areas   [work_areas [split [read -nonewline $listing] \n]]
    close $listing
    set opened 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        if {[crosses_work_area $net $areas]} {
            odb::dbWire_destroy [$net getWire]
            incr opened
        } else {
            hold_net $net
        }
    }
    puts "eco_route: [llength $areas] work areas, $opened nets over them routed again"
    set routed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr routed
        }
    }
    puts "eco_route: [dict size $held] nets held, $routed nets to route"

    route_changed_nets $reports
    if {[check_antennas]} {
        repair_antennas
        route_changed_nets $reports
    }
    foreach name [dict keys $held] {
        release_net $name 0
    }
    check_antennas -report_file $reports/antennas.rpt
    if {![design_is_routed]} {
        error "eco_route: nets are left unrouted"
    }
    global_connect
    write_stage eco
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so it follows the database write.
# The next round reads this SPEF, because a database written after extraction
# lost wires (run r07). An unchanged database reads the route stage's
# parasitics.
if {$repair} {
    set spef $reports/after.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
} else {
    set spef [file rootname [stage_path route]].spef
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

set violations 0
if {$repair} {
    set drc_file [open $reports/drc.rpt]
    foreach line [split [read $drc_file] \n] {
        if {[string match "violation type*" $line]} {
            incr violations
        }
    }
    close $drc_file
}
set electrical_after [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

utl::redirectFileBegin $reports/summary.rpt
puts "round $round, repair: [expr {$repair ? {on} : {off}}]"
puts "router violations: $violations"
puts ""
puts "corner  check  before (ps)  after (ps)"
foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    dict set after $corner setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    dict set after $corner hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    foreach check {setup hold} {
        puts [format "%-6s  %-5s  %11.1f  %10.1f" $corner $check \
            [dict get $before $corner $check] [dict get $after $corner $check]]
    }
}
puts [format "%-6s  %-5s  %11d  %10d" all "slew and cap" $electrical_before $electrical_after]
puts ""
report_design_area
utl::redirectFileEnd

utl::redirectFileBegin $reports/timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -digits 1
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -digits 1
utl::redirectFileEnd

utl::redirectFileBegin $reports/electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
