# ============================================================================
# scan_reorder.tcl : scan chains reordered by clock leaf
# ============================================================================

# ----------------------------------------------------------------------------
# Chain walk
# ----------------------------------------------------------------------------

# The scan input or the scan_out port that a net reaches through buffers
# alone. Placement repair can put a buffer between a flop and the next scan
# input, so buffer outputs are followed, and every other sink is a
# functional load.
proc scan_successor {start chain} {
    set found   {}
    set pending [list $start]
    set seen    [dict create]
    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {[string match BUF* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan_reorder: chain $chain forks or stops after net [$start getName]"
    }
    return [lindex $found 0]
}

# The flops of a chain from scan_in to scan_out
proc scan_chain_flops {block chain limit} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan_reorder: no net on scan_in\[$chain\]"
    }
    set net   [$port getNet]
    set flops {}
    while 1 {
        set next [scan_successor $net $chain]
        if {[$next getName] eq "scan_out\[$chain\]"} {
            break
        }
        set flop [$next getInst]
        lappend flops $flop
        if {[llength $flops] > $limit} {
            error "scan_reorder: chain $chain runs in a loop"
        }
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "scan_reorder: [$flop getName] drives no chain"
        }
    }
    return $flops
}

# Q-to-SI links between flops on different clock nets, and their length in um
proc scan_chain_links {flops dbu} {
    set crossings 0
    set length    0
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
        if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
            incr crossings
        }
        lassign [$from getLocation] x0 y0
        lassign [$to getLocation] x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return [list $crossings [expr {double($length) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Order by clock leaf
# ----------------------------------------------------------------------------

# Manhattan distance between two points
proc scan_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Flops of one leaf, each followed by the nearest one left
proc scan_nearest_walk {flops places position} {
    set result {}
    while {[llength $flops]} {
        set best_index    0
        set best_distance -1
        set index 0
        foreach flop $flops {
            set distance [scan_distance [dict get $places $flop] $position]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best_index    $index
                set best_distance $distance
            }
            incr index
        }
        set flop     [lindex $flops $best_index]
        set flops    [lreplace $flops $best_index $best_index]
        set position [dict get $places $flop]
        lappend result $flop
    }
    return $result
}

# A run of flops between two fixed points, shortened by reversing the
# stretches whose ends cross
proc scan_untangle {flops places before after} {
    set points [concat [list $before] [lmap flop $flops {dict get $places $flop}] [list $after]]
    set last   [llength $flops]
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 1} {$i < $last} {incr i} {
            for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
                set a [lindex $points [expr {$i - 1}]]
                set b [lindex $points $i]
                set c [lindex $points $j]
                set d [lindex $points [expr {$j + 1}]]
                if {[scan_distance $a $c] + [scan_distance $b $d] < [scan_distance $a $b] + [scan_distance $c $d]} {
                    set points [concat [lrange $points 0 [expr {$i - 1}]] \
                                       [lreverse [lrange $points $i $j]] \
                                       [lrange $points [expr {$j + 1}] end]]
                    set flops  [concat [lrange $flops 0 [expr {$i - 2}]] \
                                       [lreverse [lrange $flops [expr {$i - 1}] [expr {$j - 1}]]] \
                                       [lrange $flops $j end]]
                    set improved 1
                }
            }
        }
    }
    return $flops
}

# Leaves follow each other where the stitched chain, which runs by location,
# first reaches them (a dict keeps that order). Inside a leaf the chain goes
# to the nearest flop left. The leaf of the last flop goes last, because that
# flop holds the chain's reset and stays at the end.
proc scan_leaf_order {flops start} {
    set tail   [lindex $flops end]
    set places [dict create]
    set leaves [dict create]
    foreach flop $flops {
        dict set places $flop [$flop getLocation]
        if {$flop ne $tail} {
            dict lappend leaves [[$flop findITerm CLK] getNet] $flop
        }
    }
    set tail_leaf [[$tail findITerm CLK] getNet]
    set tail_run  {}
    if {[dict exists $leaves $tail_leaf]} {
        set tail_run [dict get $leaves $tail_leaf]
        dict unset leaves $tail_leaf
    }

    set runs     {}
    set position $start
    dict for {leaf members} $leaves {
        set run [scan_nearest_walk $members $places $position]
        lappend runs $run
        set position [dict get $places [lindex $run end]]
    }
    lappend runs [concat [scan_nearest_walk $tail_run $places $position] [list $tail]]

    # Each run is shortened between the flop before it and the one after it.
    set result {}
    set before $start
    foreach run $runs next [lrange $runs 1 end] {
        if {$next eq ""} {
            set body [lrange $run 0 end-1]
            set after [dict get $places $tail]
        } else {
            set body $run
            set after [dict get $places [lindex $next 0]]
        }
        if {[llength $body] > 1} {
            set body [scan_untangle $body $places $before $after]
        }
        lappend result {*}$body
        if {[llength $body]} {
            set before [dict get $places [lindex $body end]]
        }
    }
    lappend result $tail
    return $result
}

# Every chain keeps its flops, its ports and its last flop. Only scan inputs
# are moved, each to the net that fed the old successor of its new
# predecessor, so buffers that placement repair put on those nets stay in
# use. The new order is written to chain_list in the format of stitching.
proc reorder_scan_chains {chain_list} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set chains $::env(SCAN_CHAINS)
    set limit  0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr limit
        }
    }

    file mkdir [file dirname $chain_list]
    set report [open $chain_list w]
    puts [format "%-5s  %6s  %6s  %10s  %11s  %10s  %11s" chain flops leaves \
        "old across" "old wire" "new across" "new wire"]
    set total_before 0
    set total_after  0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set flops [scan_chain_flops $block $chain $limit]
        if {[llength $flops] < 2} {
            error "scan_reorder: chain $chain holds [llength $flops] flops"
        }

        # Chain nets before the move
        set head_net [[[lindex $flops 0] findITerm SI] getNet]
        set feeds    [dict create]
        foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
            dict set feeds $from [[$to findITerm SI] getNet]
        }
        set leaves [llength [lsort -unique [lmap flop $flops {[$flop findITerm CLK] getNet}]]]
        lassign [scan_chain_links $flops $dbu] crossings_before length_before

        # The walk starts at the buffer of scan_in, or at the old head.
        set driver [$head_net getFirstOutput]
        if {$driver ne "NULL"} {
            set start [[$driver getInst] getLocation]
        } else {
            set start [[lindex $flops 0] getLocation]
        }
        set order [scan_leaf_order $flops $start]
        if {[lsort $order] ne [lsort $flops] || [lindex $order end] ne [lindex $flops end]} {
            error "scan_reorder: new order of chain $chain drops a flop or moves its last flop"
        }

        # Rewiring
        set net $head_net
        foreach flop $order {
            set si [$flop findITerm SI]
            if {[$si getNet] ne $net} {
                $si disconnect
                $si connect $net
            }
            if {$flop ne [lindex $order end]} {
                set net [dict get $feeds $flop]
            }
        }

        # The chain is walked again from its ports and must match the order.
        set walked [scan_chain_flops $block $chain $limit]
        if {$walked ne $order} {
            error "scan_reorder: chain $chain reads back in another order"
        }
        lassign [scan_chain_links $walked $dbu] crossings_after length_after

        set position 0
        foreach flop $walked {
            puts $report "$chain $position [$flop getName]"
            incr position
        }
        puts [format "%-5d  %6d  %6d  %10d  %8.0f um  %10d  %8.0f um" $chain [llength $walked] $leaves \
            $crossings_before $length_before $crossings_after $length_after]
        incr total_before $crossings_before
        incr total_after  $crossings_after
    }
    close $report
    puts "scan_reorder: $total_before Q-to-SI links across clock leaves before, $total_after after"
    return $total_after
}
