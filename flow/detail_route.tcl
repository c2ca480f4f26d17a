# ============================================================================
# detail_route.tcl : detailed routing of the signal nets
# ============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl
set ::clock_tree_built 1
read_stage global_route
set_propagated_clock [all_clocks]

# Scan enable is low in the functional mode and is timed against the 10 ns
# shift clock in the shift mode. The flow leaves it free, so that it and the
# shift paths get hold repair, and drops only its setup checks, which would
# otherwise take the repair at 900 MHz.
set_false_path -setup -from [get_ports scan_en]

set reports $::env(FLOW_BUILD_DIR)/route
file mkdir $reports

if {![grt::have_routes]} {
    error "detail_route: the database holds no global routes"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/drc.rpt \
               -output_maze $reports/maze.log \
               -droute_end_iter 64 \
               -drc_report_iter_step 10 \
               -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Each round of diodes takes another pass of the router.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $reports/drc.rpt \
                   -droute_end_iter 64 \
                   -verbose 1
}
check_antennas -report_file $reports/antennas.rpt

if {![design_is_routed]} {
    error "detail_route: nets are left unrouted"
}

write_stage route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so it follows the database write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/$::env(DESIGN_NAME).spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $reports/$::env(DESIGN_NAME).spef
}

set violations 0
set drc_file [open $reports/drc.rpt]
foreach line [split [read $drc_file] \n] {
    if {[string match "violation type*" $line]} {
        incr violations
    }
}
close $drc_file

utl::redirectFileBegin $reports/summary.rpt
report_design_area
puts "router violations: $violations"
foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
report_clock_skew -setup -scenes slow
report_clock_skew -hold  -scenes fast
utl::redirectFileEnd

utl::redirectFileBegin $reports/timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1
utl::redirectFileEnd

utl::redirectFileBegin $reports/electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout
utl::redirectFileEnd
