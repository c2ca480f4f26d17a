# ============================================================================
# eco.tcl : timing ECO on the routed database
# ============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl
set ::clock_tree_built 1
read_stage route
set_propagated_clock [all_clocks]

# Scan enable is held constant in both sign-off modes, so its paths are never
# timed there. The flow leaves it free for the shift paths and drops only its
# setup checks, which would otherwise take the repair at 900 MHz.
set_false_path -setup -from [get_ports scan_en]

set block   [ord::get_db_block]
set reports $::env(FLOW_BUILD_DIR)/eco
file mkdir $reports

# Extracted parasitics, read for each corner
proc annotate {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# Worst setup and hold slack of each corner, in ps
proc corner_slacks {} {
    set slacks {}
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        dict set slacks $corner setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        dict set slacks $corner hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    }
    return $slacks
}

annotate $reports/before.spef
set before [corner_slacks]
puts "eco: before $before"

set failing 0
dict for {corner slack} $before {
    if {[dict get $slack setup] < 0 || [dict get $slack hold] < 0} {
        set failing 1
    }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

if {$failing} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # Only resizing and new buffers, so that a net's pins change only on the
    # cells that the repair touched.
    global_route -start_incremental
    repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
    repair_timing -hold  -hold_margin 5 -verbose

    # Cells that the repair did not touch are held in place while the new
    # and resized ones are legalized.
    set touched {}
    set held    {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        } else {
            lappend touched $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    puts "eco: [llength $touched] cells new or resized"

    # Every net on a touched cell loses its wires and is routed again.
    set nets [dict create]
    foreach inst $touched {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {net_name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $reports/congestion.rpt

    detailed_route -output_drc $reports/drc.rpt \
                   -droute_end_iter 64 \
                   -verbose 1
    if {[check_antennas]} {
        repair_antennas
        detailed_route -output_drc $reports/drc.rpt \
                       -droute_end_iter 64 \
                       -verbose 1
    }
    global_connect
} else {
    puts "eco: nothing to mend"
}

write_stage eco

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

if {$failing} {
    annotate $reports/after.spef
}
set after [corner_slacks]

utl::redirectFileBegin $reports/summary.rpt
puts "corner  check  before (ps)  after (ps)"
foreach corner $::env(CORNERS) {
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
