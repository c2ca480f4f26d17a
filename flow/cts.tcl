# ============================================================================
# cts.tcl : planned clock tree, post-tree timing repair
# ============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl
read_stage place

set block [ord::get_db_block]

# Clock wires run on M5, whose resistance is well below the platform's
# estimate for clock nets.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/clock_tree.tcl

# ----------------------------------------------------------------------------
# Scan order by clock leaf
# ----------------------------------------------------------------------------

# Flops that share a leaf see no skew between them, so chains that follow the
# leaves need few hold buffers on their scan inputs.
source $::env(PROJECT_DIR)/flow/scan_reorder.tcl
file mkdir $::env(FLOW_BUILD_DIR)/cts
reorder_scan_chains $::env(FLOW_BUILD_DIR)/cts/scan_chains.txt

# ----------------------------------------------------------------------------
# Legal placement of the tree
# ----------------------------------------------------------------------------

detailed_placement

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------

# Port delays count from the registers' mean clock arrival once the tree
# exists, so the constraints are read again.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Scan enable is low in the functional mode and is timed against the 10 ns
# shift clock in the shift mode. The flow leaves it free, so that it and the
# shift paths get hold repair, and drops only its setup checks, which would
# otherwise take the repair at 900 MHz.
set_false_path -setup -from [get_ports scan_en]

# Early branches of the tree are delayed, and the delays placed. The port
# budgets then follow the new mean arrival.
set delays [tree_balance 4 8]
puts "cts: $delays delay buffers in the tree"
detailed_placement
estimate_parasitics -placement
read_constraints
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_en]

report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Setup and hold repair at both corners
# ----------------------------------------------------------------------------

# Hold keeps 10 ps in hand, because the block's hold reads a few ps worse
# in flat timing at the top than alone. Setup keeps 20 ps, two thirds of what
# run r07 lost between global route and extraction.
repair_design -max_wire_length 180 -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
repair_timing -hold  -hold_margin  10 -verbose

detailed_placement
optimize_mirroring
check_placement -verbose

write_stage cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set reports $::env(FLOW_BUILD_DIR)/cts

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
report_clock_latency -scenes slow
report_clock_latency -scenes fast
utl::redirectFileEnd

utl::redirectFileBegin $reports/timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner slow -group_path_count 3 -endpoint_path_count 1 -digits 1
utl::redirectFileEnd

utl::redirectFileBegin $reports/electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout
utl::redirectFileEnd
