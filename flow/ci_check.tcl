# ============================================================================
# ci_check.tcl : constraints, macros and supplies after global placement
# ============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl
read_db [stage_path stitch]

set block    [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The mode's file is read as sign-off reads it. Any warning while reading
# it means a name that matches nothing.
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
    if {[regexp {^\[(WARNING|ERROR) STA-} $line]} {
        lappend failures "constraints: $line"
    }
}

utl::teeStringBegin
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks \
    -unconstrained_endpoints -no_clock
set messages [string trim [utl::teeStringEnd]]
if {$messages ne ""} {
    lappend failures "timing setup: [lindex [split $messages \n] 0]"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 23} {
    lappend failures "macros: [llength $macros] found, not 23"
}

foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    set box  [$inst getBBox]
    if {![$inst isFixed]} {
        lappend failures "macro $name: not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name: outside the core"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend failures "macro $name: turned by 90 degrees ([$inst getOrient])"
    }
    foreach other $macros {
        if {$other eq $inst} break
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name: overlaps [string map {\\ {}} [$other getName]]"
        }
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 10} {
                lappend failures "supply: [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}

# Standard cells are not on their rows before legalization, so the grid is
# checked alone, and each SRAM by the vias that land on its M4 supply pins.
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
        lappend failures "supply: $net_name grid: $message"
    }
    set landings {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                continue
            }
            set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
            if {[[$via getBottomLayer] getName] eq "M4"} {
                lappend landings [list [$wire xMin] [$wire yMin]]
            }
        }
    }
    foreach inst $macros {
        set box   [$inst getBBox]
        set count 0
        foreach landing $landings {
            lassign $landing x y
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                incr count
            }
        }
        if {$count == 0} {
            lappend failures "supply: [string map {\\ {}} [$inst getName]] has no $net_name via on its pins"
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    error "ci_check: [llength $failures] failures with [file tail $::env(CHECK_SDC)]"
}
puts "ci_check: [file tail $::env(CHECK_SDC)] clean"
