# ============================================================================
# finish.tcl : fill, final database, DEF, netlist and GDS
# ============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl
set ::clock_tree_built 1
read_stage eco
set_propagated_clock [all_clocks]

set final $::env(FLOW_BUILD_DIR)/final
set name  $::env(DESIGN_NAME)
file mkdir $final

# ----------------------------------------------------------------------------
# Macro pins
# ----------------------------------------------------------------------------

# A net whose wire stops short of a macro pin is routed again here
# (flow/reroute.tcl).
source $::env(PROJECT_DIR)/flow/reroute.tcl
reroute_open_macro_pins

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only, because a decap placed after routing can break spacing
# to the wires above it. The placer picks the flavour that matches each
# neighbour's implant.
set fillers {}
foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

write_db      $final/$name.odb
write_def     $final/$name.def

set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $final/$name.v

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# KLayout finds the LEFs relative to the DEF, so its technology file is
# written beside the DEF. The SRAMs have no layout and stay empty cells.
exec $::env(PYTHON_EXE) $::env(UTILS_DIR)/generate_klayout_tech.py \
    --template $::env(KLAYOUT_TECH_FILE) \
    --output $final/klayout.lyt \
    --lef-files $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
    --reference-dir $final

set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz \
    -rd design_name=$name \
    -rd in_def=$final/$name.def \
    -rd in_files=$::env(GDS_FILES) \
    -rd seal_file= \
    -rd out_file=$final/$name.gds \
    -rd tech_file=$final/klayout.lyt \
    -rd layer_map= \
    -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

utl::redirectFileBegin $final/summary.rpt
report_design_area
utl::redirectFileEnd
