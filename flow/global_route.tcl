# ============================================================================
# global_route.tcl : global routing, repair and antennas
# ============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl
set ::clock_tree_built 1
read_stage cts
set_propagated_clock [all_clocks]

# Scan enable is low in the functional mode and is timed against the 10 ns
# shift clock in the shift mode. The flow leaves it free, so that it and the
# shift paths get hold repair, and drops only its setup checks, which would
# otherwise take the repair at 900 MHz.
set_false_path -setup -from [get_ports scan_en]

set reports $::env(FLOW_BUILD_DIR)/global_route
file mkdir $reports

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# A quarter of every layer is kept back for the detailed router.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

global_route -congestion_iterations 50 \
             -congestion_report_file $reports/congestion.rpt \
             -verbose

# ----------------------------------------------------------------------------
# Repair with global-route parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Wires longer than the bus plan's repeater spacing get a buffer, and slew
# and load keep a fifth in hand: run r07 found 36 slew misses after routing
# that the global-route estimate did not show.
repair_design -max_wire_length 180 -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

# Run r07 lost 30 ps of setup and 7.5 ps of hold at the fast corner between
# this estimate and extraction, so the margins cover that.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 30 -repair_tns 10 -verbose
repair_timing -hold  -hold_margin  15 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

if {[check_antennas]} {
    repair_antennas -iterations 5 -ratio_margin 30
    check_placement -verbose
}
check_antennas -report_file $reports/antennas.rpt

write_stage global_route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing

utl::redirectFileBegin $reports/summary.rpt
report_design_area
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
