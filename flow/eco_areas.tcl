# ============================================================================
# eco_areas.tcl : work areas of an ECO round and the nets over them
# ============================================================================

# Work areas: the cells that the repair added or resized, widened by a micron
proc work_areas {names} {
    set block  [ord::get_db_block]
    set margin [$block getDbUnitsPerMicron]
    set areas  {}
    foreach name $names {
        set box [[$block findInst $name] getBBox]
        lappend areas [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    return $areas
}

proc overlaps {x1 y1 x2 y2 areas} {
    foreach area $areas {
        lassign $area ax1 ay1 ax2 ay2
        if {$x1 <= $ax2 && $x2 >= $ax1 && $y1 <= $ay2 && $y2 >= $ay1} {
            return 1
        }
    }
    return 0
}

# A net whose wire on M1 to M3 passes over a work area could block the pins
# of the cells there, so it is routed again too. Its pins' box, widened by
# 5 um, picks the nets whose shapes are looked at.
proc crosses_work_area {net areas} {
    set margin [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {[$net getWire] eq "NULL"} {
        return 0
    }
    if {[llength $xs] == 0 || ![overlaps [expr {[tcl::mathfunc::min {*}$xs] - $margin}] \
            [expr {[tcl::mathfunc::min {*}$ys] - $margin}] [expr {[tcl::mathfunc::max {*}$xs] + $margin}] \
            [expr {[tcl::mathfunc::max {*}$ys] + $margin}] $areas]} {
        return 0
    }
    set paths [odb::new_dbWirePathItr]
    set path  [odb::new_dbWirePath]
    set piece [odb::new_dbWirePathShape]
    odb::dbWirePathItr_begin $paths [$net getWire]
    while {[odb::dbWirePathItr_getNextPath $paths $path]} {
        while {[odb::dbWirePathItr_getNextShape $paths $piece]} {
            set shape [odb::dbWirePathShape_shape_get $piece]
            if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] > 3} {
                continue
            }
            if {[overlaps [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $areas]} {
                return 1
            }
        }
    }
    return 0
}
