# ============================================================================
# global_place.tcl : global placement of the standard cells
# ============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl
read_stage scan

# One tie cell for each constant pin, before the synthesis buffers go
foreach setting [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    lassign $setting cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 1 $library/$cell/$port
}
remove_buffers
buffer_ports

set modes -timing_driven
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
    lappend modes -routability_driven
}
global_placement {*}$modes \
                 -density   $::env(PLACE_DENSITY) \
                 -pad_left  $::env(CELL_PAD_IN_SITES) \
                 -pad_right $::env(CELL_PAD_IN_SITES)

write_stage global_place

estimate_parasitics -placement
report_design_area
report_worst_slack -max
