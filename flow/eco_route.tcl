# ============================================================================
# eco_route.tcl : detailed route of the mended nets, ECO reports
# ============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl
set ::clock_tree_built 1

set reports $::env(FLOW_BUILD_DIR)/eco
read_db $reports/repaired.odb
read_constraints
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]

# Scan enable is held constant in both sign-off modes, so its paths are never
# timed there. The flow leaves it free for the shift paths and drops only its
# setup checks, which would otherwise take the repair at 900 MHz.
set_false_path -setup -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set summary [open $reports/before.txt]
lassign [read -nonewline $summary] repair before
close $summary

# Nets that kept their wires are left as they are, and the router completes
# the ones whose wires the repair removed.
if {$repair} {
    detailed_route -output_drc $reports/drc.rpt \
                   -droute_end_iter 64 \
                   -verbose 1
}
if {$repair && [check_antennas]} {
    repair_antennas
    detailed_route -output_drc $reports/drc.rpt \
                   -droute_end_iter 64 \
                   -verbose 1
}
check_antennas -report_file $reports/antennas.rpt
if {![design_is_routed]} {
    error "eco_route: nets are left unrouted"
}
if {$repair} {
    global_connect
    write_stage eco
} else {
    file copy -force $reports/repaired.odb [stage_path eco]
    file mtime [stage_path eco] [clock seconds]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/after.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $reports/after.spef
}

utl::redirectFileBegin $reports/summary.rpt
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
report_design_area
utl::redirectFileEnd

utl::redirectFileBegin $reports/timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -digits 1
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -digits 1
utl::redirectFileEnd

utl::redirectFileBegin $reports/electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
