# ============================================================================
# handoff.tcl : abstract, parasitics and timing models for integration
# ============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl
set ::clock_tree_built 1

set handoff $::env(FLOW_BUILD_DIR)/handoff
set name    $::env(DESIGN_NAME)
set spef    $handoff/$name.spef
set view    $::env(HANDOFF_VIEW)
if {$view ni {abstract parasitics model}} {
    error "handoff: unknown view $view"
}
file mkdir $handoff

read_db [stage_path final]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$name.lef
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$view eq "parasitics"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    file delete $spef
    write_spef $spef

    # The extractor only warns when it finds no routed wire and then writes
    # no file at all.
    if {![file exists $spef]} {
        error "handoff: no parasitics were extracted from [stage_path final]"
    }
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# One corner per session, because with several loaded every model takes the
# clock-to-output of the slowest.
if {$view eq "model"} {
    if {[llength $::env(CORNERS)] != 1} {
        error "handoff: a timing model needs exactly one corner, not $::env(CORNERS)"
    }
    set corner $::env(CORNERS)

    # Parasitics go in before the constraints, because the port budgets take
    # their reference register from the clock arrivals at the time the SDC is
    # read.
    read_spef $spef

    # The functional constraints drive every input through a buffer, the clock
    # included. The model would add that buffer's delay to each of its arcs,
    # so here the clock port is left out of set_driving_cell.
    rename set_driving_cell set_driving_cell_all
    proc set_driving_cell {args} {
        set data_inputs [all_inputs -no_clocks]
        set ports {}
        foreach port [lindex $args end] {
            if {$port in $data_inputs} {
                lappend ports $port
            }
        }
        set_driving_cell_all {*}[lrange $args 0 end-1] $ports
    }
    read_sdc $::env(PROJECT_DIR)/constraints/${name}_func.sdc
    rename set_driving_cell {}
    rename set_driving_cell_all set_driving_cell

    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${name}_$corner -cell_name $name $handoff/${name}_$corner.lib
}
