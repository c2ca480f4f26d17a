# ============================================================================
# eco.tcl : incremental timing and slew repair of the routed block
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

# Extracted parasitics of the route stage
# ----------------------------------------------------------------------------

# The route stage extracts after it has written its database. Reading that
# SPEF here keeps extraction out of this session, which writes a database
# (one written after extraction lost 22 wires in its GDS in run r07). The kit
# has one set of extraction rules, so both corners read the same file.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file rootname [stage_path route]].spef
}

proc corner_slacks {} {
    set slacks {}
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        dict set slacks $corner setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        dict set slacks $corner hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    }
    return $slacks
}

set before [corner_slacks]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: before $before"
puts "eco: $electrical slew and capacitance violations"

set failing [expr {$electrical > 0}]
dict for {corner slack} $before {
    if {[dict get $slack setup] < 0 || [dict get $slack hold] < 0} {
        set failing 1
    }
}
set repair [expr {$failing && $::env(ECO_REPAIR)}]

set summary [open $reports/before.txt w]
puts $summary [list $repair $before $electrical]
close $summary

# An unchanged database goes on as the route stage wrote it.
if {!$repair} {
    if {$failing} {
        puts "eco: repair off, the violations stay"
    } else {
        puts "eco: nothing to mend"
    }
    file copy -force [stage_path route] [stage_path eco]
    file mtime [stage_path eco] [clock seconds]
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fillers
    }
}
if {$fillers > 0} {
    remove_fillers
}

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The global router's routes are loaded from the guides in the database, so
# every untouched net keeps the guides of its wires, and only the changed
# nets are routed again at the end of the round.
if {![grt::have_routes]} {
    error "eco: the routed database holds no guides"
}
global_route -start_incremental

# Long nets that miss the slew limit once extracted are buffered first.
# Setup is then mended by threshold swaps and sizing alone, because
# rebuffering reads the global routes of whole nets and stops on a routed
# database (RSZ-0074). New nets carry no parasitics until they are routed,
# hence the margins.
repair_design -verbose
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning \
              -skip_buffer_removal -skip_buffering -verbose
repair_timing -hold  -hold_margin 5 -verbose

# Legalization
# ----------------------------------------------------------------------------

# Cells that the repair did not touch are locked while the new and resized
# ones are legalized, and placed again after it.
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
check_placement -verbose

# Wires of the changed nets
# ----------------------------------------------------------------------------

# Only the nets on new, resized or moved cells lose their wires. Every other
# net keeps its wires and guides, and is held while the changed nets are
# routed.
set nets [dict create]
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
set rerouted 0
dict for {net_name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: [llength $touched] cells new or resized, [dict size $nets] nets on them, $rerouted wires destroyed"

set listing [open $reports/touched.txt w]
puts $listing [join [lmap inst $touched {$inst getName}] \n]
close $listing

global_route -end_incremental -congestion_report_file $reports/congestion.rpt

write_db $reports/repaired.odb
