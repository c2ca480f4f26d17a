# ============================================================================
# cts.tcl : clock tree, post-tree timing repair
# ============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl
read_stage place

set block [ord::get_db_block]

# Clock wires run on M5, whose resistance is well below the platform's
# estimate for clock nets.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder gives macros a branch of their own and clocks them well
# ahead of the registers around them. Their clock pins are taken off the clock
# net here and joined to the register tree once it is built.
set clock_net  [[$block findBTerm clk] getNet]
set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_clock_pins $iterm
    }
}
foreach iterm $sram_clock_pins {
    $iterm disconnect
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins held off the tree"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable \
                     -repair_clock_nets \
                     -buf_list BUFx12_ASAP7_75t_L \
                     -root_buf BUFx12_ASAP7_75t_L

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Leaf nets of the ungated tree: nets reached from the clock port through
# clock buffers alone that drive register clock pins.
set leaf_drivers {}
set pending [list $clock_net]
while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_register 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend pending $output
            }
        } elseif {[string match SDFH* $master]} {
            set has_register 1
        }
    }
    set driver [$net getFirstOutput]
    if {$has_register && $driver ne "NULL"} {
        lappend leaf_drivers $driver
    }
}
puts "cts: [llength $leaf_drivers] ungated leaf nets"

# Each SRAM clock pin joins the leaf net whose buffer stands nearest to it.
foreach iterm $sram_clock_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach driver $leaf_drivers {
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best          $driver
            set best_distance $distance
        }
    }
    set leaf_net [$best getNet]
    $iterm connect $leaf_net
    puts [format "cts: %s/%s on %s, %.1f um from its buffer" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$leaf_net getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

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

# Scan enable is held constant in both sign-off modes, so its paths are never
# timed there. The flow leaves it free for the shift paths and drops only its
# setup checks, which would otherwise take the repair at 900 MHz.
set_false_path -setup -from [get_ports scan_en]

estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Setup and hold repair at both corners
# ----------------------------------------------------------------------------

# Hold keeps 10 ps in hand, because the block's hold reads a few ps worse
# in flat timing at the top than alone.
repair_design
repair_timing -setup -setup_margin  5 -repair_tns 100 -verbose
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
