# ============================================================================
# layout_targets.tcl : cell mix, utilization and east zone density
# ============================================================================

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "layout_targets: $name is not set"
    }
    return $default
}

set odb [setting TARGETS_ODB]
if {![file isfile $odb]} {
    error "layout_targets: no database at $odb"
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "layout_targets: $odb holds no block"
}
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um2 {width height} {
    return [expr {double($width) * $height / ($::dbu * $::dbu)}]
}

proc area_of {master} {
    return [um2 [$master getWidth] [$master getHeight]]
}

set core_area [um2 [$core dx] [$core dy]]
if {$core_area <= 0} {
    error "layout_targets: the core area of $odb is zero"
}

# ----------------------------------------------------------------------------
# Instances by kind
# ----------------------------------------------------------------------------

# Taps, endcaps, fillers and decaps are not in the netlist, so they count in
# neither the cell mix nor the cell count.
set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}

set macros     {}
set cells      {}
set logic      0
set slvt       0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [area_of $master]}]
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    lappend cells $inst
    set cell_area [expr {$cell_area + [area_of $master]}]
    if {[$master getType] in $physical_types} {
        continue
    }
    incr logic
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
if {$logic == 0} {
    error "layout_targets: $odb holds no standard cells"
}
if {[llength $macros] == 0} {
    error "layout_targets: $odb holds no macros, so the east zone is unknown"
}

set results {}
proc judge {name passed line} {
    lappend ::results $passed
    puts [format "%-20s %-4s %s" $name: [expr {$passed ? "PASS" : "FAIL"}] $line]
}

# ----------------------------------------------------------------------------
# Cell mix
# ----------------------------------------------------------------------------

set slvt_limit [setting TARGETS_SLVT_LIMIT 25]
set slvt_share [expr {100.0 * $slvt / $logic}]
judge "slvt share" [expr {$slvt_share <= $slvt_limit}] \
    [format "%.1f%% (%d of %d netlist cells), limit %s%%" $slvt_share $slvt $logic $slvt_limit]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Taken as report_design_area takes it, cells and macros over the core, which
# is how the outline was sized. The placed and final databases may stand one
# point above the figure at which the outline was drawn.
set target      [setting TARGETS_UTILIZATION 52]
set allowance   [setting TARGETS_UTILIZATION_ALLOWANCE 1]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set free_core   [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
judge "utilization" [expr {$utilization <= $target + $allowance}] \
    [format "%.2f%% (%.0f um2 cells, %.0f um2 macros, %.0f um2 core), target %s%% + %s, cells over free core %.1f%%" \
        $utilization $cell_area $macro_area $core_area $target $allowance $free_core]

# ----------------------------------------------------------------------------
# East zone
# ----------------------------------------------------------------------------

# The east zone runs from the east edge of the easternmost macro to the core
# edge. Density is over the rows in it, which leave out the macro halo.
set zone_left [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]
set zone_right [$core xMax]
if {$zone_right <= $zone_left} {
    error "layout_targets: no core lies east of the macros"
}

proc overlap {box} {
    set width [expr {min([$box xMax], $::zone_right) - max([$box xMin], $::zone_left)}]
    return [expr {$width > 0 ? [um2 $width [expr {[$box yMax] - [$box yMin]}]] : 0.0}]
}

set row_area 0.0
foreach row [$block getRows] {
    set row_area [expr {$row_area + [overlap [$row getBBox]]}]
}
set zone_cells 0
set zone_area  0.0
foreach inst $cells {
    set inside [overlap [$inst getBBox]]
    if {$inside > 0} {
        incr zone_cells
        set zone_area [expr {$zone_area + $inside}]
    }
}
if {$row_area <= 0} {
    error "layout_targets: the east zone holds no rows"
}
puts [format "%-20s %-4s %.1f%% (%d cells, %.0f of %.0f um2 of rows, x %.2f to %.2f um), DR-12 sets no bound" \
    "east zone density:" "" [expr {100.0 * $zone_area / $row_area}] $zone_cells $zone_area $row_area \
    [expr {double($zone_left) / $dbu}] [expr {double($zone_right) / $dbu}]]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {0 in $results} {
    puts "layout targets: FAIL"
    exit 1
}
puts "layout targets: PASS"
