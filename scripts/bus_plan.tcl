# ============================================================================
# bus_plan.tcl : routed database against the bus plan
# ============================================================================

# The libraries, corners and settings come from the environment that
# flow/flow.mk exports. Anything that keeps the check from measuring stops it
# with an error, never with a pass.

proc stop {message} {
    puts "bus plan: ERROR $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "setting $name is missing"
    }
    return $::env($name)
}

# Setup and slew are checked at the slow corner alone, so the fast corner is
# not loaded, which saves about a gigabyte.
setting CORNERS
set ::env(CORNERS) slow
source [setting PROJECT_DIR]/flow/load.tcl

set odb_file   [setting BUS_PLAN_ODB]
set out_dir    [setting BUS_PLAN_OUT]
set plan_file  [setting PROJECT_DIR]/doc/bus_plan.rst
if {[info exists ::env(BUS_PLAN_TABLE)] && $::env(BUS_PLAN_TABLE) ne ""} {
    set plan_file $::env(BUS_PLAN_TABLE)
}
foreach file [list $odb_file $plan_file] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}
file mkdir $out_dir

# A run is a straight piece of wire of at least this length. The layer rule
# of the plan applies to runs, so pin access and jogs are left out.
set run_length 10.0

# ----------------------------------------------------------------------------
# Plan table
# ----------------------------------------------------------------------------

# The first reStructuredText simple table whose header starts with "Segment".
# A line with an empty first column continues the row above it.
proc read_plan {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel

    set rule {^ *=+( +=+)* *$}
    for {set index 0} {$index < [llength $lines] - 2} {incr index} {
        if {[regexp $rule [lindex $lines $index]] &&
            [string trim [lindex $lines [expr {$index + 1}]]] ne "" &&
            [lindex [string trim [lindex $lines [expr {$index + 1}]]] 0] eq "Segment"} {
            break
        }
    }
    if {$index >= [llength $lines] - 2} {
        stop "$file holds no table headed Segment"
    }

    # Column edges from the rule
    set columns {}
    set rule_line [lindex $lines $index]
    foreach range [regexp -all -inline -indices {=+} $rule_line] {
        lappend columns $range
    }
    set last [expr {[llength $columns] - 1}]
    lset columns $last 1 100000

    set rows {}
    set rules 1
    for {incr index} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {[regexp $rule $line]} {
            incr rules
            if {$rules == 3} break
            continue
        }
        if {$rules < 2 || [string trim $line] eq ""} {
            continue
        }
        set cells [lmap range $columns {
            string trim [string range $line [lindex $range 0] [lindex $range 1]]
        }]
        if {[lindex $cells 0] eq "" && [llength $rows]} {
            set row [lindex $rows end]
            set merged [lmap old $row new $cells {string trim "$old $new"}]
            lset rows end $merged
        } else {
            lappend rows $cells
        }
    }
    if {$rules < 3 || ![llength $rows]} {
        stop "the segment table of $file is not closed or has no rows"
    }
    return $rows
}

# Layer lists such as "M2-M7" or "M5 M6 M7"
proc layer_set {text} {
    set layers {}
    foreach item [string map {, " "} $text] {
        if {[regexp {^M([0-9]+)-M([0-9]+)$} $item -> low high]} {
            for {set level $low} {$level <= $high} {incr level} {
                lappend layers M$level
            }
        } elseif {[regexp {^M[0-9]+$} $item]} {
            lappend layers $item
        } else {
            stop "layer entry '$item' is not understood"
        }
    }
    return $layers
}

set segments {}
foreach row [read_plan $plan_file] {
    if {[llength $row] != 7} {
        stop "segment row '$row' does not have 7 columns"
    }
    lassign $row name bus scope from to layers spacing
    if {$scope ni {all long}} {
        stop "segment $name: scope '$scope' is neither all nor long"
    }
    if {![string is double -strict $spacing] || $spacing <= 0} {
        stop "segment $name: spacing '$spacing' is not a length"
    }
    lappend segments [dict create name $name bus $bus scope $scope from $from to $to \
        layers [layer_set $layers] spacing $spacing]
}
puts "bus plan: [llength $segments] segments from $plan_file"

# ----------------------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------------------

# Functional mode as signed off: the SDC holds scan_en low unless the flow's
# own switch is set, which it is not here.
read_db $odb_file
read_sdc [setting SDC_FILE]
source [setting SET_RC_TCL]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_length [expr {double([$core dx]) / $dbu}]
set third       [expr {$core_length / 3.0}]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set routed 0
set guided 0
set signal_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
    if {[llength [$net getGuides]]} {
        incr guided
    }
}
if {!$signal_nets} {
    stop "$odb_file holds no signal nets"
}

if {[info exists ::env(BUS_PLAN_SPEF)] && $::env(BUS_PLAN_SPEF) ne ""} {
    if {![file readable $::env(BUS_PLAN_SPEF)]} {
        stop "cannot read $::env(BUS_PLAN_SPEF)"
    }
    foreach corner [setting CORNERS] {
        if {[catch {read_spef -corner $corner $::env(BUS_PLAN_SPEF)} message]} {
            stop "SPEF not read: $message"
        }
    }
    set parasitics "SPEF [file tail $::env(BUS_PLAN_SPEF)]"
} elseif {$routed == $signal_nets} {
    define_process_corner -ext_model_index 0 X
    if {[catch {extract_parasitics -ext_model_file [setting RCX_RULES]} message]} {
        stop "extraction failed: $message"
    }
    set spef $out_dir/[setting DESIGN_NAME].spef
    write_spef $spef
    foreach corner [setting CORNERS] {
        read_spef -corner $corner $spef
    }
    set parasitics "extracted (OpenRCX)"
} elseif {$routed == 0 && $guided > 0} {
    if {[catch {estimate_parasitics -global_routing} message]} {
        stop "global-route estimate failed: $message"
    }
    set parasitics "global-route estimate"
} else {
    stop "$routed of $signal_nets signal nets are routed and $guided have guides"
}
if {$routed == $signal_nets} {
    set wiring "routed wires"
} else {
    set wiring "global-route guides"
}
puts "bus plan: parasitics $parasitics, layers from $wiring"

# ----------------------------------------------------------------------------
# Registers and macros
# ----------------------------------------------------------------------------

set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] $cell
}
if {![dict size $registers]} {
    stop "no registers found"
}

proc matching {pattern} {
    set found {}
    dict for {name cell} $::registers {
        if {[string match $pattern $name]} {
            lappend found $cell
        }
    }
    return $found
}

proc matches {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc position {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc instance_name {pin} {
    return [get_full_name [$pin instance]]
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

# Macro outlines, pulled in by a margin so that guide boxes that only touch
# a macro edge are not taken for wires over it
set macro_boxes {}
set margin [expr {round(1.0 * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
                                  [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
    }
}

# Length of the centre line of a piece that lies over macros
proc over_macros {x0 y0 x1 y1} {
    set length 0
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {$x1 - $x0 >= $y1 - $y0} {
            set middle [expr {($y0 + $y1) / 2}]
            if {$middle > $bottom && $middle < $top} {
                set length [expr {$length + max(0, min($x1, $right) - max($x0, $left))}]
            }
        } else {
            set middle [expr {($x0 + $x1) / 2}]
            if {$middle > $left && $middle < $right} {
                set length [expr {$length + max(0, min($y1, $top) - max($y0, $bottom))}]
            }
        }
    }
    return [expr {double($length) / $::dbu}]
}

# Length by layer of one net, the layers of its runs and the layers that
# cross macros. Pieces are routed shapes, or guide boxes before detailed
# routing.
proc net_layers {net} {
    if {[dict exists $::net_cache $net]} {
        return [dict get $::net_cache $net]
    }
    set pieces {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::new_dbWirePathItr]
        set path     [odb::new_dbWirePath]
        set shape    [odb::new_dbWirePathShape]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $shape]} {
                set box [$shape cget -shape]
                if {![$box isVia]} {
                    lappend pieces [list [[$box getTechLayer] getName] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        odb::delete_dbWirePathItr $iterator
        odb::delete_dbWirePath $path
        odb::delete_dbWirePathShape $shape
    } else {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend pieces [list [[$guide getLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set all {}
    set runs {}
    set over {}
    foreach piece $pieces {
        lassign $piece layer x0 y0 x1 y1
        set length [expr {max($x1 - $x0, $y1 - $y0) / double($::dbu)}]
        if {![dict exists $all $layer]} {
            dict set all $layer 0.0
        }
        dict set all $layer [expr {[dict get $all $layer] + $length}]
        if {$length >= $::run_length} {
            dict set runs $layer 1
        }
        if {[over_macros $x0 $y0 $x1 $y1] >= 1.0} {
            dict set over $layer 1
        }
    }
    set result [list $all [dict keys $runs] [dict keys $over]]
    dict set ::net_cache $net $result
    return $result
}
set net_cache {}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# Worst pin of one net against its limit at the slow corner, as slack, slew
# and limit in ps and the pin
proc net_slew {net} {
    if {[dict exists $::slew_cache $net]} {
        return [dict get $::slew_cache $net]
    }
    sta::redirect_string_begin
    report_check_types -max_slew -net $net -corner slow -no_line_splits
    set text [sta::redirect_string_end]
    set result {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit slew slack]} {
            set result [list $slack $slew $limit $pin]
        }
    }
    if {$result eq ""} {
        stop "no slew check reported for net [get_full_name $net]"
    }
    dict set ::slew_cache $net $result
    return $result
}
set slew_cache {}

# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------

# Paths between two register sets, worst per endpoint, with the pins of the
# data path from the launching register to the endpoint
proc worst_paths {from to} {
    set result {}
    foreach path_end [find_timing_paths -from $from -to $to -path_delay max -corner slow \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        set path  [$path_end path]
        set start [[$path start_path] pin]
        set pins  {}
        foreach pin [$path pins] {
            lappend pins $pin
            if {$pin eq $start} break
        }
        lappend result [list [$path_end slack] [lreverse $pins]]
    }
    return $result
}

set results {}
foreach segment $segments {
    set name [dict get $segment name]
    set sources {}
    foreach pattern [dict get $segment from] {
        set cells [matching $pattern]
        if {![llength $cells]} {
            stop "segment $name: no register or macro matches $pattern"
        }
        lappend sources $cells
    }
    set to {}
    foreach pattern [dict get $segment to] {
        set cells [matching $pattern]
        if {![llength $cells]} {
            stop "segment $name: no register or macro matches $pattern"
        }
        lappend to {*}$cells
    }
    set to [lsort -unique $to]

    # Each source group is traced on its own, so that a long path is not
    # hidden behind a worse short one from another group.
    set entries {}
    foreach cells $sources {
        lappend entries {*}[worst_paths $cells $to]
    }

    set paths 0
    set slack  1e30
    set slew   {1e30 0 0 ""}
    set span   0.0
    set reach  0.0
    set hop    0.0
    set hop_at ""
    set west   1e30
    set east   -1e30
    set nets   {}
    foreach entry $entries {
        lassign $entry path_slack pins
        set start [lindex $pins 0]
        set end   [lindex $pins end]
        set start_name [instance_name $start]
        set end_name   [instance_name $end]

        # A path belongs to the first segment that names both its ends.
        set owner ""
        foreach other $segments {
            if {[matches [dict get $other from] $start_name] && [matches [dict get $other to] $end_name]} {
                set owner [dict get $other name]
                break
            }
        }
        if {$owner ne $name} {
            continue
        }
        lassign [position $start] x0 y0
        lassign [position $end] x1 y1
        set distance [expr {abs($x1 - $x0)}]
        if {[dict get $segment scope] eq "long" && $distance <= $::third} {
            continue
        }

        incr paths
        set slack [expr {min($slack, $path_slack)}]
        set span  [expr {max($span, $distance + abs($y1 - $y0))}]
        set reach [expr {max($reach, $distance)}]
        set west  [expr {min($west, $x0, $x1)}]
        set east  [expr {max($east, $x0, $x1)}]
        for {set index 0} {$index < [llength $pins] - 1} {incr index} {
            set driver [lindex $pins $index]
            set load   [lindex $pins [expr {$index + 1}]]
            if {![$driver is_driver] || [$driver net] eq "NULL" || [$driver net] ne [$load net]} {
                continue
            }
            dict set nets [$driver net] 1
            lassign [position $driver] xd yd
            lassign [position $load] xl yl
            set length [expr {abs($xl - $xd) + abs($yl - $yd)}]
            if {$length > $hop} {
                set hop $length
                set hop_at [get_full_name $driver]
            }
        }
    }

    if {!$paths && [dict get $segment scope] eq "all"} {
        stop "segment $name: no timing path from [dict get $segment from] to [dict get $segment to]"
    }

    # Wires and slews of every net on the worst paths
    set lengths {}
    set runs {}
    set over {}
    foreach net [dict keys $nets] {
        set worst [net_slew $net]
        if {[lindex $worst 0] < [lindex $slew 0]} {
            set slew $worst
        }
        set db_net [sta::sta_to_db_net $net]
        if {$db_net eq "NULL"} {
            stop "segment $name: net [get_full_name $net] is not in the database"
        }
        lassign [net_layers $db_net] net_lengths net_runs net_over
        dict for {layer length} $net_lengths {
            if {![dict exists $lengths $layer]} {
                dict set lengths $layer 0.0
            }
            dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
        }
        foreach layer $net_runs {
            dict set runs $layer 1
        }
        foreach layer $net_over {
            dict set over $layer 1
        }
    }
    if {$paths && ![dict size $lengths]} {
        stop "segment $name: its nets carry no wires or guides"
    }

    set failures {}
    if {$paths} {
        if {$slack < 0} {
            lappend failures setup
        }
        if {[lindex $slew 0] < 0} {
            lappend failures slew
        }
        if {$hop > [dict get $segment spacing]} {
            lappend failures spacing
        }
        foreach layer [lsort [dict keys $runs]] {
            if {$layer ni [dict get $segment layers]} {
                lappend failures "layer $layer"
            }
        }
    }
    dict set segment paths    $paths
    dict set segment slack    $slack
    dict set segment slew     $slew
    dict set segment span     $span
    dict set segment reach    $reach
    dict set segment hop      $hop
    dict set segment west     $west
    dict set segment east     $east
    dict set segment hop_at   $hop_at
    dict set segment lengths  $lengths
    dict set segment runs     [lsort [dict keys $runs]]
    dict set segment over     [lsort [dict keys $over]]
    dict set segment failures $failures
    lappend results $segment
    puts "bus plan: segment $name measured ($paths paths)"
}

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

# Every register-to-register path that spans more than a third of the core
# from west to east must belong to a segment. Each unit is traced to every
# register, worst path per endpoint, so a long path that is not the worst of
# its unit at that endpoint is not seen.
set units {}
dict for {name cell} $registers {
    if {[string first / $name] < 0} {
        set unit top
    } else {
        regsub -all {\[[0-9]+\]} [lindex [split $name /] 0] {*} unit
    }
    dict lappend units $unit $cell
}
set uncovered {}
set long_paths 0
foreach unit [lsort [dict keys $units]] {
    foreach entry [worst_paths [dict get $units $unit] [dict values $registers]] {
        lassign $entry path_slack pins
        set start [lindex $pins 0]
        set end   [lindex $pins end]
        lassign [position $start] x0 y0
        lassign [position $end] x1 y1
        if {abs($x1 - $x0) <= $third} {
            continue
        }
        incr long_paths
        set start_name [instance_name $start]
        set end_name   [instance_name $end]
        set covered 0
        foreach segment $segments {
            if {[matches [dict get $segment from] $start_name] && [matches [dict get $segment to] $end_name]} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            regsub -all {\[[0-9]+\]} [regsub {\$_.*} $start_name {}] {[*]} start_group
            regsub -all {\[[0-9]+\]} [regsub {\$_.*} $end_name {}] {[*]} end_group
            dict incr uncovered "$start_group -> $end_group"
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

proc layer_text {layers} {
    if {![llength $layers]} {
        return "-"
    }
    return [join $layers " "]
}

set report [open $out_dir/bus_plan.rpt w]
proc say {line} {
    puts $line
    puts $::report $line
}

say "Bus plan check of [file normalize $odb_file]"
say "Plan: [file normalize $plan_file]"
say "Parasitics: $parasitics. Layers from $wiring. Setup and slew at the slow corner, functional mode."
say [format "Core %.2f um west to east, a third is %.2f um. Runs are pieces of at least %.0f um." \
    $core_length $third $run_length]
say ""
say [format "%-4s %-26s %-5s %6s %9s %15s %7s %7s %15s %-20s %-17s %s" \
    Seg Bus Scope Paths "Slack ps" "Slew/limit ps" "WE um" "Span um" "Hop/plan um" \
    "Run layers" "Over macros" Result]
say [string repeat - 150]
set failed 0
foreach segment $results {
    set failures [dict get $segment failures]
    if {![dict get $segment paths]} {
        say [format "%-4s %-26s %-5s %6d %s" [dict get $segment name] [dict get $segment bus] \
            [dict get $segment scope] 0 "no path over a third"]
        continue
    }
    if {[llength $failures]} {
        incr failed
        set verdict "FAIL [join $failures {, }]"
    } else {
        set verdict pass
    }
    lassign [dict get $segment slew] slew_slack slew limit pin
    say [format "%-4s %-26s %-5s %6d %9s %15s %7.1f %7.1f %15s %-20s %-17s %s" \
        [dict get $segment name] [dict get $segment bus] [dict get $segment scope] \
        [dict get $segment paths] [ps [dict get $segment slack]] \
        [format "%.1f/%.1f" $slew $limit] [dict get $segment reach] [dict get $segment span] \
        [format "%.1f/%.0f" [dict get $segment hop] [dict get $segment spacing]] \
        [layer_text [dict get $segment runs]] [layer_text [dict get $segment over]] $verdict]
}
say ""

# Bus extents
say "Extent of each bus from the placed ends of its paths"
set buses {}
foreach segment $results {
    if {![dict get $segment paths]} {
        continue
    }
    set bus [dict get $segment bus]
    if {[dict exists $buses $bus]} {
        lassign [dict get $buses $bus] west east
    } else {
        lassign {1e30 -1e30} west east
    }
    dict set buses $bus [list [expr {min($west, [dict get $segment west])}] \
                              [expr {max($east, [dict get $segment east])}]]
}
dict for {bus extent} $buses {
    lassign $extent west east
    set length [expr {$east - $west}]
    say [format "  %-26s x %6.1f to %6.1f um, %6.1f um, %s" $bus $west $east $length \
        [expr {$length > $third ? "more than a third" : "within a third"}]]
}
say ""

# Layer shares
say "Wire length by layer (% of the segment's wire on its worst paths)"
set all_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
say [format "%-4s %9s  %s" Seg "Wire um" [join [lmap layer $all_layers {format %5s $layer}] " "]]
foreach segment $results {
    set lengths [dict get $segment lengths]
    set total 0.0
    dict for {layer length} $lengths {
        set total [expr {$total + $length}]
    }
    if {$total == 0} {
        continue
    }
    set shares [lmap layer $all_layers {
        format %5.1f [expr {[dict exists $lengths $layer] ? 100.0 * [dict get $lengths $layer] / $total : 0}]
    }]
    say [format "%-4s %9.0f  %s" [dict get $segment name] $total [join $shares " "]]
}
say ""

say "Worst slew and longest hop of each segment"
foreach segment $results {
    if {[dict get $segment paths]} {
        lassign [dict get $segment slew] slew_slack slew limit pin
        say [format "%-4s slew %6.1f ps at %-50s hop %6.1f um from %s" [dict get $segment name] \
            $slew $pin [dict get $segment hop] [dict get $segment hop_at]]
    }
}
say ""

say "Coverage: $long_paths register paths span more than a third, [dict size $uncovered] groups outside the plan"
dict for {group count} $uncovered {
    say [format "  %5d  %s" $count $group]
}
say ""

set problems {}
if {$failed} {
    lappend problems "$failed of [llength $results] segments off the plan"
}
if {[dict size $uncovered]} {
    lappend problems "[dict size $uncovered] long path groups outside the plan"
}
if {[llength $problems]} {
    say "bus plan: FAIL ([join $problems {, }])"
    close $report
    exit 1
}
say "bus plan: PASS"
close $report
