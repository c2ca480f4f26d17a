# ============================================================================
# handoff.tcl : abstract, parasitics and timing models for integration
# ============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl
set ::clock_tree_built 1

set handoff $::env(FLOW_BUILD_DIR)/handoff
set name    $::env(DESIGN_NAME)
set view    $::env(HANDOFF_VIEW)
if {$view ni {abstract parasitics model}} {
    error "handoff: unknown view $view"
}
file mkdir $handoff

read_db [stage_path final]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The writer obstructs every layer that holds a shape, M8 and M9 and the
# implants included. Only M1 to M7 are kept, because the top's supply mesh
# runs on M8 and M9 over the block and meets its M9 pins there.
#
# The writer's box on each layer is the extent of the shapes, which left the
# south 1.876 um of run r08 open on M1 to M7. Each kept layer therefore gets
# one box over the whole die instead.
if {$view eq "abstract"} {
    set bloated $handoff/$name.bloated.lef
    write_abstract_lef -bloat_occupied_layers $bloated

    set die [[ord::get_db_block] getDieArea]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set outline [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
        format %.3f [expr {double($corner) / $dbu}]
    }]

    set signal_layers {M1 M2 M3 M4 M5 M6 M7}
    set source [open $bloated r]
    set target [open $handoff/$name.lef w]
    set in_obstruction 0
    set keep 1
    set covered {}
    while {[gets $source line] >= 0} {
        set words [regexp -inline -all {\S+} $line]
        if {[lindex $words 0] eq "OBS"} {
            set in_obstruction 1
        } elseif {$in_obstruction && [lindex $words 0] eq "END"} {
            set in_obstruction 0
            set keep 1
        } elseif {$in_obstruction && [lindex $words 0] eq "LAYER"} {
            set keep [expr {[lindex $words 1] in $signal_layers}]
            if {$keep} {
                puts $target $line
                puts $target "     RECT  [join $outline] ;"
                lappend covered [lindex $words 1]
            }
            continue
        } elseif {$in_obstruction} {
            continue
        }
        if {$keep} {
            puts $target $line
        }
    }
    close $source
    close $target
    file delete $bloated

    puts "handoff: abstract obstructs [lsort -unique $covered] over the die, [join $outline]"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so every corner gets the same
# extraction under its own name, as a hard link to save 220 MB each.
if {$view eq "parasitics"} {
    set spef $handoff/${name}_slow.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    file delete $spef
    write_spef $spef

    # The extractor only warns when it finds no routed wire and then writes
    # no file at all.
    if {![file exists $spef]} {
        error "handoff: no parasitics were extracted from [stage_path final]"
    }
    foreach corner {typical fast} {
        file delete $handoff/${name}_$corner.spef
        file link -hard $handoff/${name}_$corner.spef $spef
    }
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# One corner per session, because with several loaded every model takes the
# clock-to-output of the slowest.
if {$view eq "model"} {
    if {[llength $::env(CORNERS)] != 1} {
        error "handoff: a timing model needs exactly one corner, not $::env(CORNERS)"
    }
    set corner $::env(CORNERS)

    # Only the corner's own libraries may be loaded, besides the SRAMs'
    # typical view, which has no corner in its name.
    set process [dict get {slow SS typical TT fast FF} $corner]
    set libraries 0
    set iterator [sta::liberty_library_iterator]
    while {[$iterator has_next]} {
        set library [[$iterator next] name]
        incr libraries
        if {[regexp {_(SS|TT|FF)_} $library -> found] && $found ne $process} {
            error "handoff: the $corner model's session has the $found library $library loaded"
        }
    }
    $iterator finish
    if {[sta::scenes] ne $corner} {
        error "handoff: the $corner model's session has the corners [sta::scenes]"
    }
    puts "handoff: $corner model, corner [sta::scenes] alone, $libraries libraries of $process or without corner"

    # Parasitics go in before the constraints, because the port budgets take
    # their reference register from the clock arrivals at the time the SDC is
    # read.
    read_spef $handoff/${name}_$corner.spef

    # With block_view set the constraints put no driver on any input,
    # because the model would count it into every arc and the top adds its
    # own. The constraints as read are written out to prove it.
    set ::block_view 1
    read_sdc $::env(PROJECT_DIR)/constraints/${name}_func.sdc
    set_propagated_clock [all_clocks]

    set applied $handoff/${name}_$corner.model.sdc
    write_sdc $applied
    set file [open $applied r]
    set drivers [regexp -all -line {^\s*set_driving_cell} [read $file]]
    close $file
    file delete $applied
    if {$drivers > 0} {
        error "handoff: the $corner model's constraints drive inputs by $drivers set_driving_cell commands"
    }
    puts "handoff: $corner model, no set_driving_cell in the constraints"

    set model $handoff/${name}_$corner.lib
    write_timing_model -library_name ${name}_$corner -cell_name $name $model

    # The writer lists the supply ports as plain inputs, which the netlist
    # does not have. They become supply pins at the corner's voltage.
    set file [open $model r]
    set text [read $file]
    close $file
    if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
        error "handoff: $model states no nominal voltage"
    }
    set supplies 0
    foreach {supply kind} {VDD primary_power VSS primary_ground} {
        set plain [format {pin\("%s"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}} $supply]
        set pg    [format {pg_pin("%s") {
      voltage_name : %s;
      pg_type : %s;
    }} $supply $supply $kind]
        incr supplies [regsub $plain $text $pg text]
    }
    if {$supplies != 2} {
        error "handoff: $model has $supplies of the two supply pins in the expected form"
    }
    regsub {(nom_voltage\s*:\s*[0-9.]+;)} $text "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text
    set file [open $model w]
    puts -nonewline $file $text
    close $file
}
