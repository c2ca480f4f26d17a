# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl
read_stage global_place

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# Flops are taken row by row, in rows one band high, and each row is swept the
# other way from the one before, so that the chain runs as a serpentine.
proc serpentine {flops band downward} {
    set rows [dict create]
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$downward} {
        set keys [lreverse $keys]
    }
    set order   {}
    set forward 1
    foreach key $keys {
        set row [lsort -integer -index 0 [dict get $rows $key]]
        if {!$forward} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set forward [expr {!$forward}]
    }
    return $order
}

# A net on the pin, made when the pin has none
proc pin_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# A port buffer of the chain, placed on the flop that it serves
proc chain_buffer {name flop input output} {
    set master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
    set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list {*}[$inst getLocation] $inst]
    }
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
if {$total < $chains} {
    error "scan_stitch: $total scan flops for $chains chains"
}

# Each chain takes an equal share of the flops from west to east. It runs
# down the western half of its share and back up the eastern half, so that
# both of its ends lie near its pins on the north edge.
set band   [expr {round($::env(SCAN_BAND_HEIGHT) * $dbu)}]
file mkdir $::env(FLOW_BUILD_DIR)/stitch
set report [open $::env(FLOW_BUILD_DIR)/stitch/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first  [expr {$chain * $total / $chains}]
    set last   [expr {($chain + 1) * $total / $chains - 1}]
    set middle [expr {($first + $last + 1) / 2}]
    set order  [concat [serpentine [lrange $flops $first $middle-1] $band 1] \
                       [serpentine [lrange $flops $middle $last] $band 0]]

    # The chain ends on a flop with a synchronous reset, so that scan_out is
    # known from the reset on in functional mode. Synthesis names such flops
    # after their reset cell ($_SDFF_ and $_SDFFE_, whose reset wins over the
    # enable), and the nearest one to the tail moves to the end.
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set name [[lindex $order $index 2] getName]
        if {[string match {*$_SDFF_*} $name] || [string match {*$_SDFFE_*} $name]} break
    }
    if {$index < 0} {
        error "scan_stitch: chain $chain holds no flop with a reset"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set head     [lindex $order 0 2]
    set tail     [lindex $order end 2]

    set in_net   [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $in_net
    }
    set net [odb::dbNet_create $block scan_chain${chain}_head]
    chain_buffer scan_in${chain}_buffer $head $in_net $net

    set position 0
    foreach entry $order {
        set flop [lindex $entry 2]
        [$flop findITerm SI] connect $net
        puts $report "$chain $position [$flop getName]"
        set net [pin_net [$flop findITerm QN] scan_chain${chain}_$position]
        incr position
    }

    # The RTL ties scan_out low. The tie cell goes once the port is
    # released, unless it drives something else.
    set tie_net [$scan_out getNet]
    if {$tie_net ne "NULL"} {
        $scan_out disconnect
        if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbNet_destroy $tie_net
        } elseif {[$tie_net getName] eq [$scan_out getName]} {
            $tie_net rename scan_out${chain}_tie
        }
    }
    set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $scan_out connect $out_net
    chain_buffer scan_out${chain}_buffer $tail $net $out_net

    puts "scan_stitch: chain $chain holds [llength $order] flops"
}
close $report

global_connect
write_stage stitch
