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

# The model with the tables named in replacements given new values, the
# values and index of each table, all as {pin {timing_type {group list}}},
# and the capacitance of each pin. The writer puts one attribute on a line,
# which is all that is read here.
proc model_tables {text {replacements {}}} {
    set tables {}
    set indexes {}
    set capacitances {}
    set lines {}
    set pin ""
    set type ""
    set group ""
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set type ""
        } elseif {[regexp {^\s*capacitance\s*:\s*([0-9.]+)\s*;} $line -> capacitance]} {
            if {$pin ne "" && ![dict exists $capacitances $pin]} {
                dict set capacitances $pin $capacitance
            }
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
        } elseif {[regexp {^\s*(\w+)\(\w*\)\s*\{} $line -> group]} {
            if {$group eq "timing"} {
                set type ""
            }
        } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> numbers]} {
            dict set indexes $pin $type $group [split [string map {" " ""} $numbers] ,]
        } elseif {[regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head numbers tail]} {
            if {[dict exists $tables $pin $type $group]} {
                error "handoff: the model has two $group tables of $type at $pin"
            }
            dict set tables $pin $type $group [split [string map {" " ""} $numbers] ,]
            if {[dict exists $replacements $pin $type $group]} {
                set values [lmap value [dict get $replacements $pin $type $group] {format %.5f $value}]
                set line $head[join $values ,]$tail
            }
        }
        lappend lines $line
    }
    dict for {pin types} $replacements {
        dict for {type groups} $types {
            dict for {group values} $groups {
                if {![dict exists $tables $pin $type $group]} {
                    error "handoff: the model has no $group table of $type at $pin"
                }
            }
        }
    }
    return [list [join $lines \n] $tables $indexes $capacitances]
}

# Arrival of an edge at an output in ps, from the clock at the clock pin,
# along the latest (max) or earliest (min) path
proc output_arrival {port delay edge} {
    set path_end [lindex [find_timing_paths -to $port -path_delay ${delay}_$edge] 0]
    if {$path_end eq ""} {
        error "handoff: no $delay path to a $edge at [get_full_name $port]"
    }
    set start [[[$path_end path] start_path] pin]
    if {[$start is_top_level_port]} {
        error "handoff: the $delay path to [get_full_name $port] starts at the input [get_full_name $start]"
    }
    return [expr {[$path_end data_arrival_time] * 1e12}]
}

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

    # scan_en is left free, as in the flow, so that the model gains its setup
    # and hold to the SE pins and clock gate test enables. The scan flops'
    # Liberty holds the SI checks with SE high under a condition, which only a
    # free scan_en keeps, so the scan_in arcs become those of shift. Every
    # other arc stays as in func mode.
    set ::flow_scan_free 1
    read_sdc $::env(PROJECT_DIR)/constraints/${name}_func.sdc
    set_propagated_clock [all_clocks]

    set applied $handoff/${name}_$corner.model.sdc
    write_sdc $applied
    set file [open $applied r]
    set constraints [read $file]
    close $file
    file delete $applied
    set drivers [regexp -all -line {^\s*set_driving_cell} $constraints]
    if {$drivers > 0} {
        error "handoff: the $corner model's constraints drive inputs by $drivers set_driving_cell commands"
    }
    puts "handoff: $corner model, no set_driving_cell in the constraints"

    # The load that the constraints put on each output, which the early and
    # late tables are matched at below
    set loads {}
    foreach {all port_load port} [regexp -all -inline -line \
            {^\s*set_load\s+-pin_load\s+([0-9.]+)\s+\[get_ports\s+\{?([^\s\}]+)\}?\]\s*$} $constraints] {
        dict set loads $port $port_load
    }
    foreach port [all_outputs] {
        if {![dict exists $loads [get_full_name $port]]} {
            error "handoff: the $corner model's constraints put no load on the output [get_full_name $port]"
        }
    }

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
    lassign [model_tables $text] text tables indexes capacitances

    # The writer leaves the derate out of the setup and hold of the inputs,
    # and a top's cell derate does not reach check arcs. Each of them is
    # therefore measured again on the block's derated paths, as the slack at
    # the pin with the clock at the clock pin, no input delay and no
    # uncertainty.
    set clock [all_clocks]
    if {[llength $clock] != 1} {
        error "handoff: the $corner model's constraints have the clocks [get_full_name $clock]"
    }
    set period [get_property $clock period]
    set inputs [all_inputs -no_clocks]
    unset_input_delay $inputs
    set_input_delay -clock $clock 0 $inputs
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold  0 $clock

    set checks {}
    set most 0.0
    foreach port $inputs {
        set pin [get_full_name $port]
        foreach {type slack_name} {setup_rising slack_max hold_rising slack_min} {
            if {![dict exists $tables $pin $type]} {
                continue
            }
            foreach {group edge} {rise_constraint rise fall_constraint fall} {
                set slack [get_property $port ${slack_name}_$edge]
                if {![string is double -strict $slack] || abs($slack) > 1e6} {
                    error "handoff: [get_full_name $port] has the $type slack $slack at a $edge"
                }
                set value [expr {$type eq "setup_rising" ? $period - $slack : -$slack}]
                dict set checks $pin $type $group [list $value]
                set added [expr {$value - [dict get $tables $pin $type $group]}]
                set most [expr {max($most, $added)}]
            }
        }
    }
    foreach type {setup_rising hold_rising setup_falling hold_falling} {
        set count [regexp -all "timing_type : $type;" $text]
        set measured [dict size [dict filter $checks script {pin types} {dict exists $types $type}]]
        if {$count != $measured} {
            error "handoff: $model has $count $type arcs, of which $measured are measured"
        }
    }

    # A top reads a clock-to-output table at its own load plus the pin's
    # capacitance in the model, which is the block's wire to the pin. The
    # writer's table gives the block's latest path under the constraints'
    # load at the pin's capacitance alone, so that load would count twice.
    # Each table is therefore moved until it gives, at the constraints' load
    # plus the pin's capacitance, the block's latest path in the late view and
    # its earliest path in the early view. Like the writer's, these tables
    # carry no derate, because the top derates the model's arcs as it does
    # its own cells.
    #
    # The loads must stay as the constraints set them. With parasitics read,
    # OpenSTA keeps the load that a net had at its first delay calculation,
    # which the port budgets of the constraints have made, and a later
    # set_load does not reach the net.
    unset_timing_derate
    set outputs {}
    foreach port [all_outputs] {
        dict set outputs [get_full_name $port] $port
    }
    set late_tables {}
    set early_tables {}
    set moves {late {} early {}}
    dict for {pin types} $tables {
        if {![dict exists $types rising_edge]} {
            continue
        }
        if {![dict exists $capacitances $pin]} {
            error "handoff: $model states no capacitance of the output $pin"
        }
        set load [expr {[dict get $capacitances $pin] + [dict get $loads $pin]}]
        foreach {group edge} {cell_rise rise cell_fall fall} {
            set values [dict get $types rising_edge $group]
            set index  [dict get $indexes $pin rising_edge $group]
            set point 1
            while {$point < [llength $index] - 1 && [lindex $index $point] < $load} {
                incr point
            }
            set x0 [lindex $index [expr {$point - 1}]]
            set x1 [lindex $index $point]
            set y0 [lindex $values [expr {$point - 1}]]
            set y1 [lindex $values $point]
            set at_load [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]

            set gap [expr {$at_load - [output_arrival [dict get $outputs $pin] max $edge]}]
            dict lappend moves late $gap
            dict set late_tables $pin rising_edge $group [lmap value $values {expr {$value - $gap}}]

            set gap [expr {$at_load - [output_arrival [dict get $outputs $pin] min $edge]}]
            dict lappend moves early $gap
            dict set early_tables $pin rising_edge $group [lmap value $values {expr {$value - $gap}}]
        }
    }
    set arcs [regexp -all {timing_type : (rising|falling)_edge;} $text]
    if {$arcs != [dict size $early_tables]} {
        error "handoff: $model has $arcs clock-to-output arcs, of which [dict size $early_tables] are measured"
    }
    set late [lindex [model_tables $text [dict merge $checks $late_tables]] 0]
    set early [lindex [model_tables $late $early_tables] 0]
    if {[regsub "library \\(${name}_$corner\\)" $early "library (${name}_${corner}_early)" early] != 1} {
        error "handoff: $model names no library ${name}_$corner"
    }

    set file [open $model w]
    puts -nonewline $file $late
    close $file
    set file [open $handoff/${name}_${corner}_early.lib w]
    puts -nonewline $file $early
    close $file
    puts [format "handoff: %s model, %d inputs up to %.1f ps stricter in setup or hold" $corner [dict size $checks] $most]
    foreach side {late early} {
        set gaps [lsort -real [dict get $moves $side]]
        puts [format "handoff: %s model, %d output tables of the %s view moved %.1f to %.1f ps earlier" \
            $corner [llength $gaps] $side [lindex $gaps 0] [lindex $gaps end]]
    }
}
