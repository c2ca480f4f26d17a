# ============================================================================
# handoff_timing.tcl : port timing of the block or of its model
# ============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl
set ::clock_tree_built 1

set views  $::env(HANDOFF_CHECK_DIR)
set name   $::env(DESIGN_NAME)
set side   $::env(TIMING_SIDE)
set corner $::env(CORNERS)
set out    $::env(TIMING_OUT)
if {$side ni {block model}} {
    error "handoff timing: unknown side $side"
}
if {[llength $corner] != 1} {
    error "handoff timing: one corner per session, not $corner"
}
file mkdir $out

foreach suffix [list _$corner.spef _$corner.lib _${corner}_early.lib .lef _func.sdc _shift.sdc] {
    if {![file isfile $views/$name$suffix]} {
        error "handoff timing: no view at $views/$name$suffix"
    }
}

# ----------------------------------------------------------------------------
# Constraints of the comparison
# ----------------------------------------------------------------------------

# Both sides get the functional clock with its uncertainty and derates,
# the 5 fF load, no driver and zero port delays, so that slack and arrival
# give the times at the pins. The clock enters both at time 0, as the top's
# tree drives the block's clock pin. scan_en is left free, as in the models,
# so that its setup and hold are compared too.
proc port_constraints {} {
    create_clock -name clk -period 1111 [get_ports clk]
    set_clock_uncertainty -setup 35 [get_clocks clk]
    set_clock_uncertainty -hold   8 [get_clocks clk]
    set_propagated_clock [all_clocks]
    set_timing_derate -early 0.95 -cell_delay -net_delay
    set_timing_derate -late  1.05 -cell_delay -net_delay
    set_load 5 [all_outputs]
    set_input_delay  -clock clk 0 [all_inputs -no_clocks]
    set_output_delay -clock clk 0 [all_outputs]
}

# ----------------------------------------------------------------------------
# Block with its parasitics
# ----------------------------------------------------------------------------

if {$side eq "block"} {
    read_db $::env(TIMING_ODB)
    read_spef $views/${name}_$corner.spef
    port_constraints

    # The fake SRAMs carry twice the derate, as in sign-off.
    set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64 */fakeram_32x46}]
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late  1.10 -cell_delay $sram_cells
}

# ----------------------------------------------------------------------------
# Model in an empty top
# ----------------------------------------------------------------------------

# The model is read with the abstract, as the top reads it, the late view
# for max and the early view for min analysis, and every port of an empty
# top drives or loads one pin of it.
if {$side eq "model"} {
    read_lef $::env(TECH_LEF)
    read_lef $views/$name.lef
    read_liberty -corner $corner -max $views/${name}_$corner.lib
    read_liberty -corner $corner -min $views/${name}_${corner}_early.lib

    set cell [[sta::find_liberty ${name}_$corner] find_liberty_cell $name]
    set declarations {}
    set connections {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_pwr_gnd]} {
            continue
        }
        set direction [get_property [lindex [get_lib_pins ${name}_$corner/$name/[$port name]] 0] direction]
        set range ""
        if {[$port is_bus]} {
            set bits 0
            set members [$port member_iterator]
            while {[$members has_next]} {
                $members next
                incr bits
            }
            $members finish
            set range "\[[expr {$bits - 1}]:0\] "
        }
        lappend declarations "  $direction $range[$port name];"
        lappend connections "    .[$port name]([$port name])"
    }
    $iterator finish
    set wrapper $out/top_$corner.v
    set file [open $wrapper w]
    puts $file "module ${name}_top ([join [lmap line $connections {regsub {.*\((.*)\)} $line {\1}}] {, }]);"
    puts $file [join $declarations \n]
    puts $file "  $name u_block ("
    puts $file [join $connections ",\n"]
    puts $file "  );"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design ${name}_top
    port_constraints
}

# ----------------------------------------------------------------------------
# Port times
# ----------------------------------------------------------------------------

# Inputs: the latest arrival at the port that meets setup and the earliest
# that meets hold. Outputs: the latest and earliest arrival at the port. The
# clock arrival at the port's register comes with each, early with the late
# time and late with the early one. A path end lives only until the next
# search, so its figures are taken at once.
proc port_time {direction port delay} {
    if {$direction eq "input"} {
        set path_end [lindex [find_timing_paths -from $port -path_delay $delay] 0]
    } else {
        set path_end [lindex [find_timing_paths -to $port -path_delay $delay] 0]
    }
    if {$path_end eq ""} {
        return {none none}
    }

    # The clock at an output's register is that of the paths that the
    # register captures.
    if {$direction eq "output"} {
        set arrival  [picoseconds [$path_end data_arrival_time]]
        set register [[[[$path_end path] start_path] pin] instance]
        set data {}
        foreach pin [get_pins -of_objects $register] {
            if {[get_property $pin lib_pin_name] eq "D"} {
                set data $pin
            }
        }
        if {$data eq {}} {
            return [list $arrival none]
        }
        set capture [lindex [find_timing_paths -to $data -path_delay $delay] 0]
        if {$capture eq ""} {
            return [list $arrival none]
        }
        return [list $arrival [picoseconds [$capture target_clk_delay]]]
    }
    set clock [picoseconds [$path_end target_clk_delay]]
    if {$delay eq "max"} {
        return [list [picoseconds [$path_end slack]] $clock]
    }
    return [list [picoseconds [expr {-[$path_end slack]}]] $clock]
}

proc picoseconds {seconds} {
    return [format %.2f [expr {$seconds * 1e12}]]
}

set table [open $out/${side}_$corner.tsv w]
puts $table "port\tdirection\tlate\tearly\tlate_clock\tearly_clock"
set count 0
foreach port [get_ports *] {
    set port_name [get_full_name $port]
    set direction [get_property $port direction]
    if {$port_name in {clk VDD VSS} || $direction ni {input output}} {
        continue
    }
    lassign [port_time $direction $port max] late late_clock
    lassign [port_time $direction $port min] early early_clock
    puts $table "$port_name\t$direction\t$late\t$early\t$late_clock\t$early_clock"
    incr count
}
close $table
puts "handoff timing: $side at $corner, $count ports written to $out/${side}_$corner.tsv"

# ----------------------------------------------------------------------------
# Constraints read back
# ----------------------------------------------------------------------------

# The block is timed once more under the functional constraints as signed
# off, and the model reads those of shift mode. The model's slack under
# them means nothing, because it has no register to take the reference of
# the port budgets from.
if {$side eq "block"} {
    read_sdc $views/${name}_func.sdc
    set_propagated_clock [all_clocks]
    puts [format "handoff timing: func constraints at %s, setup %s ps, hold %s ps" $corner \
        [picoseconds [sta::worst_slack_cmd max]] [picoseconds [sta::worst_slack_cmd min]]]
} else {
    read_sdc $views/${name}_shift.sdc
    puts "handoff timing: shift constraints read on the model at $corner"
}
