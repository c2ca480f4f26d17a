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

# Scan enable is low in the functional mode and is timed against the 10 ns
# shift clock in the shift mode. The flow leaves it free, so that it and the
# shift paths get hold repair, and drops only its setup checks, which would
# otherwise take the repair at 900 MHz.
set_false_path -setup -from [get_ports scan_en]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------

# Only the changed nets and the nets over the work areas lose their wires, and
# every net keeps its guides. The router still assigns tracks to every net and
# works over the whole die, with the memory of the route stage (21 GB in run
# r12), but it starts from the kept wires: its first pass left 7,865
# violations, where the route stage's left 37,087, and in the end 1,500 nets
# had new wires, 115 of them neighbours that had kept theirs. Run r10 held the
# other nets as special wires instead, and sign-off found what the router had
# missed against them: 312 corner and edge spacing errors on M2 to M5 beside
# the held shapes, and a short to the pin of a held net (_139653_ A1/A2),
# whose cell pins had been disconnected for the route.

# A net's wire is destroyed, so that the router routes the net again.
proc open_net {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    odb::dbWire_destroy $wire
    return 1
}

# A routed database can stop the router with DRT-1231 (a pin without an
# access point) on nets that the repair did not touch. The router cannot be
# restarted in the same session: in run r25 it went on from the stopped
# pass and ended with thousands of violations. The nets that the message
# names (a net, or a pin as instance/pin) are written down, the session
# stops, and the next attempt (flow/flow.mk) opens them from the start.
set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]
if {$attempt == 1} {
    file delete {*}[glob -nocomplain $reports/reopen_*.txt]
}

proc route_changed_nets {reports attempt} {
    set block [ord::get_db_block]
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
    if {![string match "*DRT-1231*" $message] && ![string match "*DRT-1231*" $output]} {
        error $message
    }
    set names {}
    foreach line [split $output \n] {
        if {![string match "*DRT-1231*" $line]} {
            continue
        }
        foreach word [regexp -all -inline {[^\s,'"()]+} $line] {
            foreach name [list $word [string map {\\ {}} $word]] {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    set iterm [$block findITerm $name]
                    if {$iterm ne "NULL"} {
                        set net [$iterm getNet]
                    }
                }
                if {$net ne "NULL" && ![$net isSpecial]} {
                    lappend names [$net getName]
                    break
                }
            }
        }
    }
    if {[llength $names] == 0} {
        error $message
    }
    set listing [open $reports/reopen_$attempt.txt w]
    puts $listing [join [lsort -unique $names] \n]
    close $listing
    puts "eco_route: DRT-1231 on [llength [lsort -unique $names]] nets, opened in the next attempt"
    exit 3
}

if {$repair} {
    set listing [open $reports/touched.txt]
    set areas   [work_areas [split [read -nonewline $listing] \n]]
    close $listing

    # A net whose M1 to M3 wire passes over a work area could block the pins
    # of the new or resized cells there, so it is routed again too.
    set opened 0
    set kept   0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        if {[crosses_work_area $net $areas]} {
            incr opened [open_net $net]
        } else {
            incr kept
        }
    }
    set reopened 0
    foreach file [glob -nocomplain $reports/reopen_*.txt] {
        set listing [open $file]
        foreach name [split [read -nonewline $listing] \n] {
            set net [$block findNet $name]
            if {$net ne "NULL"} {
                incr reopened [open_net $net]
            }
        }
        close $listing
    }
    puts "eco_route: attempt $attempt, $reopened nets opened after DRT-1231 in earlier attempts"
    set routed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" \
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr routed
        }
    }
    puts "eco_route: [llength $areas] work areas, $opened nets over them opened, $routed nets to route, $kept keep their wires"

    route_changed_nets $reports $attempt
    if {[check_antennas]} {
        repair_antennas
        route_changed_nets $reports $attempt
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

# Port budgets from the register at the mean clock arrival with these
# parasitics, as in flow/eco.tcl
read_constraints
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_en]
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
