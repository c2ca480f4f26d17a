# ============================================================================
# scan_swap.tcl : flops replaced by their scan twins
# ============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl
read_stage grid

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_port [$block findBTerm scan_en]
set scan_net  [$scan_port getNet]
if {$scan_net eq "NULL"} {
    set scan_net [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_net
}

# The flow's own scan insertion fails on this kit, so each DFFHQN is rebuilt
# as an SDFH of the same drive, name and placement. SI stays open until
# stitching.
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
        continue
    }
    set name   [$inst getName]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    set origin [$inst getLocation]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    if {$status ni {NONE UNPLACED}} {
        $flop setOrient $orient
        $flop setLocation {*}$origin
        $flop setPlacementStatus $status
    }
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_net
    incr swapped
}

puts "scan_swap: $swapped flops replaced"
if {$swapped == 0} {
    error "scan_swap: no flop to replace"
}

global_connect
write_stage scan
