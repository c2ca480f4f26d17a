# ============================================================================
# eco.tcl : incremental timing and slew repair of the routed block
# ============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl
source $::env(PROJECT_DIR)/flow/eco_areas.tcl
set ::clock_tree_built 1

# The stage runs at most four rounds. The first repairs the route stage's
# database, and each later one the round before it, only when that still
# misses setup, hold, slew or load after its own extraction.
set round   $::env(ECO_ROUND)
set eco     $::env(FLOW_BUILD_DIR)/eco
set reports $eco/round$round
file mkdir $reports

if {$round == 1} {
    file delete -force $eco/round2 $eco/round3 $eco/round4
    set source_stage route
    set spef [file rootname [stage_path route]].spef
} else {
    set previous [expr {$round - 1}]
    set summary [open $eco/round$previous/before.txt]
    set previous_repair [lindex [read -nonewline $summary] 0]
    close $summary
    if {!$previous_repair} {
        set summary [open $reports/before.txt w]
        puts $summary [list 0 {} 0]
        close $summary
        puts "eco: round $previous changed nothing, no round $round"
        exit
    }
    set source_stage eco
    set spef $eco/round$previous/after.spef
}

read_stage $source_stage
set_propagated_clock [all_clocks]

# Scan enable is low in the functional mode and is timed against the 10 ns
# shift clock in the shift mode. The flow leaves it free, so that it and the
# shift paths get hold repair, and drops only its setup checks, which would
# otherwise take the repair at 900 MHz.
set_false_path -setup -from [get_ports scan_en]

set block [ord::get_db_block]

# Extracted parasitics of the input database
# ----------------------------------------------------------------------------

# The route stage and each round's route session extract after they have
# written their database. Reading that SPEF here keeps extraction out of this
# session, which writes a database (one written after extraction lost 22
# wires in its GDS in run r07). The kit has one set of extraction rules, so
# both corners read the same file.
#
# Placement estimates are made first, and the SPEF then replaces them on
# every net that it names, so that the repair's source of parasitics is the
# placement. Without them the nets that the repair makes or changes carry
# no parasitics and are judged by wire-load models (EST-0027), which this
# kit leaves without wires: in run r13 a slew buffer put on the worst path
# looked free to the setup repair and cost 14.7 ps once routed. With them,
# each net that the repair changes is estimated again from its pins, as it
# is routed again at the end of the round.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

# The port budgets count from the register whose clock arrives at the mean,
# and the constraints pick that register when they are read. Read before the
# SPEF they picked it from placement estimates, and in run r22 the second
# round saw +7.1 ps of hold at FF where the sign-off, which reads the SPEF
# first, found -3.6 ps on a command port. The constraints are therefore read
# again here, and the SPEF after them, as the sign-off does.
read_constraints
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_en]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

proc corner_slacks {} {
    set slacks {}
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        dict set slacks $corner setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        dict set slacks $corner hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    }
    return $slacks
}

set before [corner_slacks]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: round $round, before $before"
puts "eco: $electrical slew and capacitance violations"

# The load pins whose extracted slew lies within a margin of the limit
proc slew_misses {margin {count 200}} {
    utl::redirectStringBegin
    report_check_types -max_slew -max_count $count
    set text [utl::redirectStringEnd]
    set misses {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)$} $line -> name limit slew]} {
            if {$slew > $limit * (1 - $margin / 100.0)} {
                lappend misses $name
            }
        } elseif {![regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+|\s*)$} $line]} {
            error "eco: unread line in the slew report: $line"
        }
    }
    return $misses
}


# Clock pins near the clock slew limit
# ----------------------------------------------------------------------------

# The requirements hold the slew at every register and SRAM clock pin to
# 60 ps at every corner, and the slow corner gives the worst. Routing the
# clock nets of an upsized buffer again can lengthen them, hence the margin
# of the first round. The second round mends only what is over the limit.
set clock_slew_limit  60.0
set clock_slew_margin [expr {$round == 1 ? 3.0 : 0.0}]
set clock_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getName] in {CLK clk} && [$iterm getNet] ne "NULL"} {
            lappend clock_pins $iterm
        }
    }
}

proc clock_slew_misses {} {
    set misses {}
    foreach iterm $::clock_pins {
        set pin  [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [get_property $pin slew_max]
        if {$slew > $::clock_slew_limit - $::clock_slew_margin} {
            lappend misses [list $iterm $slew]
        }
    }
    return $misses
}

set clock_misses [clock_slew_misses]
puts "eco: [llength $clock_misses] of [llength $clock_pins] clock pins within $clock_slew_margin ps of the clock slew limit"

# Load pins near the slew limit before the repair
# ----------------------------------------------------------------------------

# A net that loses its wires is routed again around the cells that stay, and
# its detour can raise the slew at its loads: by 11.2% on one pin in run r08
# (298.8 to 332.2 ps), and past the limit on four pins of one net in the
# second round of run r09 (to 320.65 ps). The loads within that much of the
# limit are noted now, from the extracted parasitics, so that a net of them
# that has to be routed again is buffered halfway first.
set detour_margin 12
set near_limit [dict create]
foreach name [slew_misses $detour_margin 20000] {
    dict set near_limit $name 1
}
if {[dict size $near_limit] >= 20000} {
    error "eco: 20000 or more load pins lie within $detour_margin% of the slew limit, more than the report reads"
}
puts "eco: [dict size $near_limit] pins within $detour_margin% of the slew limit"

set failing [expr {$electrical > 0 || [llength $clock_misses] > 0}]
dict for {corner slack} $before {
    if {[dict get $slack setup] < 0 || [dict get $slack hold] < 0} {
        set failing 1
    }
}
set repair [expr {$failing && $::env(ECO_REPAIR)}]

set summary [open $reports/before.txt w]
puts $summary [list $repair $before $electrical]
close $summary

# An unchanged database goes on as the route stage wrote it. In the second
# round it is the first round's database, which stays where it is.
if {!$repair} {
    if {$failing} {
        puts "eco: repair off, the violations stay"
    } else {
        puts "eco: nothing to mend"
    }
    if {$round == 1} {
        file copy -force [stage_path route] [stage_path eco]
        file mtime [stage_path eco] [clock seconds]
    }
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fillers
    }
}
if {$fillers > 0} {
    remove_fillers
}

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set old_nets [dict create]
foreach net [$block getNets] {
    dict set old_nets [$net getName] 1
}

# The global router's routes are loaded from the guides in the database, so
# every untouched net keeps the guides of its wires, and only the changed
# nets are routed again at the end of the round.
if {![grt::have_routes]} {
    error "eco: the routed database holds no guides"
}
global_route -start_incremental

# Clock slew
# ----------------------------------------------------------------------------

# The tree buffer that drives a clock pin near the limit is upsized, and so
# is its own driver when the slew at the buffer's input is near the limit
# too, as behind an overshooting balance chain. A clock gate is left as it
# is. The slew is read again after each pass, with the new pin loads on the
# extracted wires.
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

proc driver_of {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return NULL
}

proc upsize {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> size flavour]} {
        return 0
    }
    set index [lsearch -exact $::buffer_sizes $size]
    if {$index < 0 || $index == [llength $::buffer_sizes] - 1} {
        return 0
    }
    set bigger [[ord::get_db] findMaster [lindex $::buffer_sizes [expr {$index + 1}]]_$flavour]
    if {$bigger eq "NULL"} {
        return 0
    }
    $inst swapMaster $bigger
    puts "eco: clock buffer [$inst getName] $master upsized to [$bigger getName]"
    return 1
}

set clock_upsized 0
for {set pass 1} {$pass <= 3 && [llength $clock_misses] > 0} {incr pass} {
    set drivers [dict create]
    foreach miss $clock_misses {
        set driver [driver_of [lindex $miss 0]]
        if {$driver ne "NULL"} {
            dict set drivers [$driver getName] $driver
        }
    }
    set changed 0
    dict for {name driver} $drivers {
        incr changed [upsize $driver]
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            continue
        }
        set slew [get_property [get_pins $name/A] slew_max]
        if {$slew > $clock_slew_limit - $clock_slew_margin} {
            set feeder [driver_of $input]
            if {$feeder ne "NULL"} {
                incr changed [upsize $feeder]
            }
        }
    }
    incr clock_upsized $changed
    set clock_misses [clock_slew_misses]
    puts "eco: clock pass $pass, $changed buffers upsized, [llength $clock_misses] clock pins still near the limit"
    if {$changed == 0} {
        break
    }
}
foreach miss $clock_misses {
    puts "eco: clock pin [[[lindex $miss 0] getInst] getName] stays at [format %.1f [lindex $miss 1]] ps"
}

# Launch clock advance
# ----------------------------------------------------------------------------

# A register that starts a failing setup path, and whose own inputs have the
# time to spare, takes its clock from the input of the tree buffer that
# drives it, one buffer delay earlier: the leaf buffer's input in the first
# round, and in the second the zone buffer's input where a balance delay
# drives it, since that short net keeps the clock slew low. Port registers
# keep their clock, because the port budgets count from the register tree.
# Hold on the paths that such a register starts is repaired below.
set advance_margin 10.0
set port_registers [dict create]
proc note_port_registers {paths} {
    foreach path $paths {
        foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
            if {[catch {sta::sta_to_db_pin $pin} iterm]} {
                continue
            }
            if {$iterm ne "NULL" && $iterm ne ""} {
                dict set ::port_registers [[$iterm getInst] getName] 1
            }
        }
    }
}

# Each search frees the paths of the one before, so each is read at once.
note_port_registers [find_timing_paths -from [all_inputs] -group_path_count 100000 -endpoint_path_count 1]
note_port_registers [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 100]
puts "eco: [dict size $port_registers] registers at the ports"

set starts {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max 0.0 -sort_by_slack] {
    if {![catch {sta::sta_to_db_pin [get_property $path startpoint]} start]} {
        lappend starts [list $start [get_property $path slack]]
    }
}

set advanced [dict create]
foreach start_slack $starts {
    lassign $start_slack start slack
    if {$start eq "NULL" || $start eq ""} {
        continue
    }
    set inst  [$start getInst]
    set name  [$inst getName]
    set clock [$inst findITerm CLK]
    if {[dict exists $advanced $name] || [dict exists $port_registers $name] \
            || $clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
    }
    set driver [[[$clock getNet] getFirstOutput] getInst]
    if {[string match clk_zone_* [$driver getName]]} {
        set feeder [[[$driver findITerm A] getNet] getFirstOutput]
        if {$feeder eq "NULL" || ![string match clk_delay_* [[$feeder getInst] getName]]} {
            continue
        }
    } elseif {![string match clk_*leaf_* [$driver getName]]} {
        continue
    }
    set gain  [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - \
                     [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
    set spare 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            set input_slack [get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_max]
            if {$input_slack < $gain + $advance_margin} {
                set spare 0
            }
        }
    }
    if {$spare} {
        dict set advanced $name [list $driver $gain $slack]
    }
}

# The edits follow the choice, because a path read after an edit is stale.
set advanced_nets [dict create]
dict for {name choice} $advanced {
    lassign $choice driver gain slack
    set clock [[$block findInst $name] findITerm CLK]
    dict set advanced_nets [[$clock getNet] getName] 1
    $clock disconnect
    $clock connect [[$driver findITerm A] getNet]
    dict set advanced_nets [[$clock getNet] getName] 1
    puts [format "eco: %s takes its clock ahead of %s, %.1f ps earlier for %.1f ps of setup" \
        $name [$driver getName] $gain $slack]
}
puts "eco: [dict size $advanced] registers take their clock one tree buffer earlier"

# The repair refuses a netlist edited under extracted parasitics (EST-0104),
# so they are read again as at the start. The new clock pins are not in the
# SPEF and see no wire until the round's route and extraction.
if {[dict size $advanced] > 0} {
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    puts "eco: after the clock advance [corner_slacks]"
}

# Long nets that miss the slew limit once extracted are buffered first.
# Setup is then mended by threshold swaps and sizing alone, because
# rebuffering reads the global routes of whole nets and stops on a routed
# database (RSZ-0074). New nets carry no parasitics until they are routed,
# hence the margins.
#
# The flow's extraction gave every net of run r08 the same capacitance as
# sign-off's, and the same slew at every pin. The slew and load margins are
# therefore for the incremental route, which can lengthen nets beside the
# changed cells (one pin went from 298.8 to 332.2 ps in r08).
set margin 5
repair_design -slew_margin $margin -cap_margin $margin -verbose

# Long wires left over the limit
# ----------------------------------------------------------------------------

# repair_design judges its fixes by wire load models on this database
# (EST-0027), so it can leave a long wire over the limit. In a second round
# on run r08, a load 90 um from its driver kept 331.6 ps. Load pins whose
# extracted slew is still above the margin get a buffer halfway along their
# net.
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set buffered 0

# The buffer is built in the database, because insert_buffer crashed on a
# routed net here (signal 11 in dbInsertBuffer). It stands halfway between
# the driver and the centre of the loads that it takes over.
proc buffer_halfway {net_name iterms} {
    set net    [$::block findNet $net_name]
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        puts "eco: $net_name has no cell driver and is not buffered"
        return ""
    }
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    lassign [$driver getAvgXY] found x y
    set x [expr {($x + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2}]
    set y [expr {($y + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2}]

    incr ::buffered
    while {[$::block findInst eco_slew$::buffered] ne "NULL" || [$::block findNet eco_slew_net$::buffered] ne "NULL"} {
        incr ::buffered
    }
    set buffer  [odb::dbInst_create $::block $::buffer_master eco_slew$::buffered]
    set new_net [odb::dbNet_create $::block eco_slew_net$::buffered]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    return $buffer
}

# The signal loads among a list of pin names, by net
proc loads_by_net {names} {
    set loads [dict create]
    foreach name $names {
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        set net   [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
            continue
        }
        dict lappend loads [$net getName] $iterm
    }
    return $loads
}

set slew_nets {}
set slew_buffers 0
dict for {net_name iterms} [loads_by_net [slew_misses $margin]] {
    set buffer [buffer_halfway $net_name $iterms]
    if {$buffer ne ""} {
        lappend slew_nets $net_name
        incr slew_buffers
        puts "eco: $net_name buffered by [$buffer getName] for [llength $iterms] loads"
    }
}

# Setup and hold
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning \
              -skip_buffer_removal -skip_buffering -verbose
repair_timing -hold  -hold_margin 5 -verbose

# Threshold swaps
# ----------------------------------------------------------------------------

# The kit's LVT, RVT and SLVT cells of one function have the same outline and
# the same pins, and differ only in their implant layers. A cell that only
# changed its threshold therefore keeps its place, and its nets keep their
# wires, as those of unchanged cells do. Only a new or resized cell is
# touched: legalized and its nets routed again.
proc function_of {master_name} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} base
    return $base
}

proc touched_cells {} {
    set touched {}
    set swapped 0
    foreach inst [$::block getInsts] {
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $::masters $name]} {
            lappend touched $inst
        } elseif {[dict get $::masters $name] ne $master} {
            if {[function_of [dict get $::masters $name]] eq [function_of $master]} {
                incr swapped
            } else {
                lappend touched $inst
            }
        }
    }
    return [list $touched $swapped]
}

proc nets_of {insts} {
    set nets [dict create]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

# Near-limit nets that are routed again
# ----------------------------------------------------------------------------

# A net on a touched cell is routed again, and so is a net whose M1 to M3
# wire passes over a touched cell (flow/eco_route.tcl). Where one of such a
# net's loads was within the detour margin of the slew limit before the
# repair, the net is buffered halfway. The new buffers are legalized and
# may bring more nets over them, so the search repeats up to three times.
# Nets that this round made are left out, because they are shorter than the
# nets that they were cut from. A buffer adds its own delay to the paths
# through it, so setup is repaired again, by the same means, after each pass
# that buffered a net.
proc legalize_touched {} {
    lassign [touched_cells] touched swapped
    set touched_names [dict create]
    foreach inst $touched {
        dict set touched_names [$inst getName] 1
    }
    set held {}
    foreach inst [$::block getInsts] {
        if {![dict exists $touched_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    return $touched
}

set detour_buffers 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set touched [legalize_touched]
    set on_touched [nets_of $touched]
    set areas [work_areas [lmap inst $touched {$inst getName}]]
    set found 0
    dict for {net_name iterms} [loads_by_net [dict keys $near_limit]] {
        if {![dict exists $old_nets $net_name] || $net_name in $slew_nets} {
            continue
        }
        set net [$block findNet $net_name]
        if {[dict exists $on_touched $net_name] || [crosses_work_area $net $areas]} {
            set buffer [buffer_halfway $net_name $iterms]
            if {$buffer ne ""} {
                lappend slew_nets $net_name
                incr found
                puts "eco: $net_name is routed again with [llength $iterms] loads near the slew limit, buffered by [$buffer getName]"
            }
        }
    }
    incr detour_buffers $found
    puts "eco: pass $pass, $found near-limit nets routed again buffered halfway"
    if {$found == 0} {
        break
    }
    repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning \
                  -skip_buffer_removal -skip_buffering -verbose
}
if {$found > 0} {
    set touched [legalize_touched]
    puts "eco: near-limit nets may remain over the buffers of the last pass"
}
puts "eco: $slew_buffers buffers on slew misses, $detour_buffers on near-limit nets routed again"
check_placement -verbose

# Wires of the changed nets
# ----------------------------------------------------------------------------

# Only the nets on new or resized cells lose their wires. Every other net,
# those of threshold swaps included, keeps its wires and guides while the
# changed nets are routed.
lassign [touched_cells] touched swapped
set nets [nets_of $touched]
dict for {net_name value} $advanced_nets {
    dict set nets $net_name [$block findNet $net_name]
}
set rerouted 0
dict for {net_name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: [llength $touched] cells new or resized, $swapped threshold swaps in place, [dict size $nets] nets on the new or resized, $rerouted wires destroyed"

set listing [open $reports/touched.txt w]
puts $listing [join [lmap inst $touched {$inst getName}] \n]
close $listing

global_route -end_incremental -congestion_report_file $reports/congestion.rpt

write_db $reports/repaired.odb
