# ============================================================================
# eco.tcl : timing and slew repair on the routed database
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

set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $electrical slew and capacitance violations"

set failing [expr {$electrical > 0}]
dict for {corner slack} $before {
    if {[dict get $slack setup] < 0 || [dict get $slack hold] < 0} {
        set failing 1
    }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The repair is off unless ECO_REPAIR is set. Its detailed route reroutes the
# whole block and outgrew the machine's 47 GB in run r07, so the routed
# database goes on unchanged and its misses stay listed.
set repair [expr {$failing && $::env(ECO_REPAIR)}]
if {$repair} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # A database read from disk has no global routes in the router, which
    # the resizer needs for every net that it changes. They are made again
    # first. The detailed wires stay, and only the nets that the repair
    # touches are routed again.
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
    global_route -congestion_iterations 50
    global_route -start_incremental

    # Long nets that miss the slew limit once extracted are buffered first.
    # Setup is then mended by threshold swaps and sizing alone, because
    # rebuffering reads the global routes of whole nets and stops on a
    # routed database (RSZ-0074).
    repair_design -verbose
    repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning \
                  -skip_buffer_removal -skip_buffering -verbose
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
} elseif {$failing} {
    puts "eco: repair off, the violations stay"
} else {
    puts "eco: nothing to mend"
}

# The detailed route of the mended nets runs in a session of its own, because
# the router's memory on top of this session's parasitics exceeded the
# machine's 47 GB. An unchanged database is copied as the route stage wrote
# it, because one written back after extraction lost 22 wires in its GDS
# (run r07).
if {$repair} {
    write_db $reports/repaired.odb
} else {
    file copy -force [stage_path route] $reports/repaired.odb
    file mtime $reports/repaired.odb [clock seconds]
}

set summary [open $reports/before.txt w]
puts $summary [list $repair $before]
close $summary
