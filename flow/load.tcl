# ============================================================================
# load.tcl : libraries and database of a flow stage
# ============================================================================

source $::env(PLATFORM_TCL)

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

proc stage_path {stage} {
    return $::env(FLOW_BUILD_DIR)/$stage/$::env(DESIGN_NAME).odb
}

# Scan enable is left free, so that timing repair sees the shift paths too.
proc read_constraints {} {
    set ::flow_scan_free 1
    read_sdc $::env(SDC_FILE)
    set_dont_use $::env(DONT_USE_CELLS)
}

proc read_stage {stage} {
    read_db [stage_path $stage]
    read_constraints
    source $::env(SET_RC_TCL)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                       -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc write_stage {stage} {
    file mkdir [file dirname [stage_path $stage]]
    write_db [stage_path $stage]
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Synthesis maps every flop to a DFFHQN. Its scan twin is the SDFH of the same
# drive, which keeps D, CLK and QN and adds SE and SI.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive flavour]} {
        return SDFHx${drive}_$flavour
    }
    return ""
}
