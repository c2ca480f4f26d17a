# ============================================================================
# detail_place.tcl : repair and legal placement
# ============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl
read_stage stitch

# Wires longer than the bus plan's repeater spacing get a buffer. Run r07
# missed the slew limit on placement-buffer nets of fanout 19 to 24 over
# 80 um once they were routed, so slew and load keep a fifth in hand.
estimate_parasitics -placement
repair_design -max_wire_length 180 -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose

write_stage place

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set reports $::env(FLOW_BUILD_DIR)/place

report_design_area
report_worst_slack -max
report_tns

utl::redirectFileBegin $reports/area.rpt
report_design_area
utl::redirectFileEnd

utl::redirectFileBegin $reports/timing.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1
utl::redirectFileEnd

utl::redirectFileBegin $reports/electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout
utl::redirectFileEnd
