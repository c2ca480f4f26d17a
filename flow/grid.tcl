# ============================================================================
# grid.tcl : well taps and power grid
# ============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl
read_stage floorplan

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# The kit's tap cell ties both wells of its row. Rows alternate in
# orientation, so each well is shared with the row above or the row below, and
# a tap serves its own row's wells and one well of each neighbour. The
# sign-off's placement rule wants every cell within 30 um of a tap along both
# of its wells. tapcell lays the regular checkerboard. It is given no end cap:
# with the tap as the end cap of each of the 4,790 row pieces, run r14 had
# 9,580 end caps (0.46 points of utilization), two in each row of the narrow
# pin channels and gaps between macros. Instead, each row piece is walked, and
# a tap is added where a point of either well lies farther than tap_reach from
# the nearest tap that serves it. Even rows are walked first, so that a channel
# gets one tap in every other row, which serves the rows between.
set tap_reach 25.0

tapcell -distance       $::env(TAP_DISTANCE) \
        -tapcell_master $::env(TAP_CELL_NAME)

proc add_piece_taps {reach_um} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
    set width  [$master getWidth]
    set reach  [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
    set first  [lindex [$block getRows] 0]
    set site   [[$first getSite] getWidth]
    set height [[$first getSite] getHeight]

    # Row pieces and placed cells by row height
    set pieces {}
    set bottom {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend pieces [list [$box yMin] [$box xMin] [$box xMax] $row]
        if {$bottom eq "" || [$box yMin] < $bottom} {
            set bottom [$box yMin]
        }
    }
    set taps [dict create]
    set cells [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend cells [$box yMin] [list [$box xMin] [$box xMax]]
        if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
            dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }

    # The first point of a piece that a well's taps leave farther than reach
    proc first_gap {centres x0 x1 reach} {
        set spans {}
        foreach c $centres {
            if {$c >= $x0 && $c <= $x1} {
                lappend spans [list [expr {$c - $reach}] [expr {$c + $reach}]]
            }
        }
        set p $x0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span a b
            if {$a > $p} {
                break
            }
            set p [expr {max($p, $b + 1)}]
        }
        return [expr {$p > $x1 ? "" : $p}]
    }

    set added 0
    foreach parity {0 1} {
        foreach piece [lsort -integer -index 0 $pieces] {
            lassign $piece y x0 x1 row
            if {(($y - $bottom) / $height) % 2 != $parity} {
                continue
            }
            while 1 {
                set own   [expr {[dict exists $taps $y] ? [dict get $taps $y] : {}}]
                set above [expr {[dict exists $taps [expr {$y + $height}]] ? [dict get $taps [expr {$y + $height}]] : {}}]
                set below [expr {[dict exists $taps [expr {$y - $height}]] ? [dict get $taps [expr {$y - $height}]] : {}}]
                set gaps {}
                foreach well [list [concat $own $above] [concat $own $below]] {
                    set gap [first_gap $well $x0 $x1 $reach]
                    if {$gap ne ""} {
                        lappend gaps $gap
                    }
                }
                if {![llength $gaps]} {
                    break
                }
                # The tap goes as far east as still serves the gap, on a site,
                # and west from there to the first free place.
                set p    [tcl::mathfunc::min {*}$gaps]
                set left [expr {min($p + $reach, $x1) - $width / 2}]
                set left [expr {max($x0, min($left, $x1 - $width))}]
                set left [expr {$x0 + ($left - $x0) / $site * $site}]
                set used [expr {[dict exists $cells $y] ? [dict get $cells $y] : {}}]
                while 1 {
                    set free 1
                    foreach span $used {
                        lassign $span a b
                        if {$left < $b && $left + $width > $a} {
                            set free 0
                            break
                        }
                    }
                    if {$free} {
                        break
                    }
                    set left [expr {$left - $site}]
                    if {$left < $x0 || $left + $width / 2 < $p - $reach} {
                        error "grid: no free site for a tap in row [$row getName] near [expr {$p / 1000.0}] um"
                    }
                }
                set inst [odb::dbInst_create $block $master "TAP_PIECE_$added"]
                $inst setOrient [$row getOrient]
                $inst setLocation $left $y
                $inst setPlacementStatus LOCKED
                dict lappend cells $y [list $left [expr {$left + $width}]]
                dict lappend taps  $y [expr {$left + $width / 2}]
                incr added
            }
        }
    }
    set total 0
    foreach y [dict keys $taps] {
        incr total [llength [dict get $taps $y]]
    }
    puts "grid: $added taps added at row pieces, $total taps in all"
}
add_piece_taps $tap_reach

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails on M1, doubled on M2 as in the kit's own grid. M8 and M9 carry
# nothing but the mesh, and the block's supply pins are on M9. M8 runs at half
# the M9 pitch, so that M7 current climbs to M8 within 5.4 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 10.8 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 21.6 -offset 4.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays between M6 and M7 break the V6 spacing of 45 nm, and
# those between M8 and M9 break the stream-out of the mesh.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# Every SRAM gets its own M5 straps across its M4 supply rows, and the core M5
# straps stop at its halo. The link and group-configuration macros draw
# several times the current per area of the large ones, so their strap pitch
# is halved.
define_pdn_grid -name sram_dense -voltage_domains CORE -macro \
    -cells {fakeregfile_128x64} \
    -orient {R0 R180 MX MY} -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid sram_dense -layer M5 -width 0.216 -spacing 0.168 -pitch 1.200 -offset 0.300
add_pdn_connect -grid sram_dense -layers {M4 M5}
add_pdn_connect -grid sram_dense -layers {M5 M6}

# The group-configuration macro lies between two core M7 straps, so its
# current had to run along M6 before it could climb. Short M7 straps over it
# take the M6 crossings straight up to the M8 straps above, and the core M7
# strap that enters its halo is cut there.
define_pdn_grid -name sram_config -voltage_domains CORE -macro \
    -cells {fakeram_32x46} \
    -orient {R0 R180 MX MY} -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid sram_config -layer M5 -width 0.216 -spacing 0.168 -pitch 1.200 -offset 0.300
add_pdn_stripe -grid sram_config -layer M7 -width 0.288 -spacing 0.288 -pitch 2.160 -offset 0.300
add_pdn_connect -grid sram_config -layers {M4 M5}
add_pdn_connect -grid sram_config -layers {M5 M6}
add_pdn_connect -grid sram_config -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram_config -layers {M7 M8}

define_pdn_grid -name sram -voltage_domains CORE -macro -default \
    -orient {R0 R180 MX MY} -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.168 -pitch 2.400 -offset 0.300
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

write_stage grid
