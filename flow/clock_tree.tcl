# ============================================================================
# clock_tree.tcl : planned clock tree of the flat block
# ============================================================================

# The tree is built by recursive bisection of the clock sinks, with buffers
# at fixed levels. The first three cuts are west to east, so that the trunk
# runs along the middle of the core with one tap for each of eight zones.
# Every path from the clock port passes the same number of buffers, and each
# clock gate stands beside its registers at the level of a zone branch.

set tree_block [ord::get_db_block]
set tree_dbu   [$tree_block getDbUnitsPerMicron]

# Cuts below each driver, the axis of the cuts, the driver's cell and the
# widest spread (half perimeter, um) of a group that it drives. A wider group
# is cut again, so a buffer in a sparse corner drives fewer, nearer loads.
# The tree is SLVT, which cut the insertion delay by a tenth.
set tree_stages {
    {1 x BUFx24_ASAP7_75t_SL   branch  0}
    {1 x BUFx24_ASAP7_75t_SL   trunk   0}
    {1 x BUFx24_ASAP7_75t_SL   tap     0}
    {3 - BUFx16f_ASAP7_75t_SL  zone   90}
    {3 - BUFx12_ASAP7_75t_SL   leaf   30}
}
set tree_root_cell   BUFx24_ASAP7_75t_SL
set tree_branch_cell BUFx24_ASAP7_75t_SL
set tree_leaf_cell   BUFx12_ASAP7_75t_SL
set tree_delay_cell  BUFx2_ASAP7_75t_SL
set tree_delay_step  15.0
set tree_gate_cell   ICGx8DC_ASAP7_75t_L
set tree_gate_leaf   20
set tree_gate_group  4
set tree_sram_group  1
set tree_sram_tap    4
set tree_sram_lead   90
set tree_station_leaf 16
set tree_station_lead 90

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# A load is a list of the input pin and its x and y in database units.
proc tree_load {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $iterm $x $y]
}

# Splits loads in halves by count, along the given axis or the longer side.
proc tree_bisect {loads cuts axis} {
    if {$cuts == 0 || [llength $loads] < 2} {
        return [list $loads]
    }
    if {$axis eq "-"} {
        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set index  [expr {$width >= $height ? 1 : 2}]
    } else {
        set index [expr {$axis eq "x" ? 1 : 2}]
    }
    set sorted [lsort -integer -index $index $loads]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [tree_bisect [lrange $sorted 0 [expr {$half - 1}]] [expr {$cuts - 1}] $axis] \
                   [tree_bisect [lrange $sorted $half end] [expr {$cuts - 1}] $axis]]
}

# Cuts a group again while its spread exceeds the limit.
proc tree_spread_cut {group limit} {
    if {$limit == 0 || [llength $group] < 2} {
        return [list $group]
    }
    set xs [lmap load $group {lindex $load 1}]
    set ys [lmap load $group {lindex $load 2}]
    set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                       [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::tree_dbu)}]
    if {$spread <= $limit} {
        return [list $group]
    }
    set groups {}
    foreach half [tree_bisect $group 1 -] {
        lappend groups {*}[tree_spread_cut $half $limit]
    }
    return $groups
}

# Centre of a list of loads
proc tree_centre {loads} {
    set count [llength $loads]
    set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / $count}]
    return [list $x $y]
}

# Places a new buffer at the centre of its loads, or at the given x or y,
# joins the loads to its output and returns its input as a load of the level
# above. Its net is named apart from it (clknet_ for clk_), because a reader
# of SPEF takes a node name that starts with an instance's name for a pin of
# that instance and drops the node.
proc tree_drive {loads cell name {x ""} {y ""}} {
    set master [[ord::get_db] findMaster $cell]
    set inst   [odb::dbInst_create $::tree_block $master $name]
    set net    [odb::dbNet_create $::tree_block clknet[string range $name 3 end]]
    $net setSigType CLOCK
    foreach load $loads {
        [lindex $load 0] connect $net
    }
    [$inst findITerm Y] connect $net

    lassign [tree_centre $loads] x_centre y_centre
    if {$x eq ""} {
        set x $x_centre
    }
    if {$y eq ""} {
        set y $y_centre
    }
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return [list [$inst findITerm A] $x $y]
}

# Builds the levels from the given stage down and returns the loads of the
# driver above: one input for each group of this stage.
proc tree_grow {loads stage name} {
    lassign [lindex $::tree_stages $stage] cuts axis cell level limit
    set trunk_y [expr {$axis eq "x" ? $::tree_trunk_y : ""}]
    set groups {}
    foreach group [tree_bisect $loads $cuts $axis] {
        lappend groups {*}[tree_spread_cut $group $limit]
    }
    set drivers {}
    set index 0
    foreach group $groups {
        set group_name ${name}_${index}
        if {$stage + 1 < [llength $::tree_stages]} {
            set group [tree_grow $group [expr {$stage + 1}] $group_name]
        }
        lappend drivers [tree_drive $group $cell clk_${level}_${group_name} "" $trunk_y]
        lappend ::tree_levels($level) [lindex $drivers end]
        incr index
    }
    return $drivers
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

set clock_port [$tree_block findBTerm clk]
set clock_net  [$clock_port getNet]
set core       [$tree_block getCoreArea]
set tree_trunk_y [expr {([$core yMin] + [$core yMax]) / 2}]

set free_sinks {}
set gates      {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    } else {
        lappend free_sinks $iterm
    }
}
set sram_sinks {}
set register_sinks {}
set station_sinks [dict create]
foreach iterm $free_sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend sram_sinks $iterm
    } elseif {[regexp {^u_store/station\w*\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> group]} {
        dict lappend station_sinks $group $iterm
    } else {
        lappend register_sinks $iterm
    }
    $iterm disconnect
}
if {[dict size $station_sinks] == 0} {
    error "clock tree: no bank-group station registers among the clock sinks"
}
puts "clock tree: [llength $register_sinks] registers, [llength [concat {*}[dict values $station_sinks]]] station registers in [dict size $station_sinks] bank groups, [llength $sram_sinks] SRAM clock pins, [llength $gates] clock gates"

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------

# Each gate moves to the centre of its registers and drives leaves of its own,
# so that it takes the place of a zone branch.
set gate_loads {}
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [tree_load $iterm]
        }
    }
    foreach load $sinks {
        [lindex $load 0] disconnect
    }

    set cuts [expr {max(0, int(ceil(log([llength $sinks] / double($tree_gate_leaf)) / log(2))))}]
    set leaves {}
    foreach group [tree_bisect $sinks $cuts -] {
        lappend leaves [tree_drive $group $tree_leaf_cell clk_gated_leaf_[$gate getId]_[llength $leaves]]
    }
    foreach load $leaves {
        [lindex $load 0] connect $gated_net
    }

    lassign [tree_centre $leaves] x y
    $gate swapMaster [[ord::get_db] findMaster $tree_gate_cell]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    lappend gate_loads [tree_load $clock_pin]
    puts "clock tree: [$gate getName] drives [llength $leaves] leaves for [llength $sinks] registers"
}

# ----------------------------------------------------------------------------
# Free tree, trunk and root
# ----------------------------------------------------------------------------

array set tree_levels {}
set branches [tree_grow [lmap iterm $register_sinks {tree_load $iterm}] 0 0]

# Each SRAM clock pin has a driver of its own on a trunk
# from the root, and the balance below sets them a fixed lead ahead of the
# registers. The macros need 50 ps of hold on every input, which the earlier
# clock covers in place of hold buffers, and the paths into them have the
# period to spare.
set cuts [expr {max(0, int(ceil(log([llength $sram_sinks] / double($tree_sram_group)) / log(2))))}]
set sram_branches {}
foreach group [tree_bisect [lmap iterm $sram_sinks {tree_load $iterm}] $cuts -] {
    lappend sram_branches [tree_drive $group $tree_branch_cell clk_sram_[llength $sram_branches]]
}
set tree_levels(sram) $sram_branches

# The bank-group station registers (the bus plan's store read stations) lead
# the registers by the same 90 ps as the macros. The paths into them come
# from the store banks, and in run r27 kept 166 ps of setup at global route,
# while the paths from them to the descriptor commit in the core, about
# 250 um west, missed by up to 72.5 ps with the balanced clock. In run r28,
# global route's setup repair ended at -3.1 ps with this lead, while a trial
# lead of 60 ps still stood at -28.0 ps after more steps. Each group's
# stations get leaves of their own and a station branch (BUFx24), which the
# SRAM taps feed and the balance sets ahead of the registers by the lead.
set station_branches {}
dict for {group sinks} $station_sinks {
    set loads [lmap iterm $sinks {tree_load $iterm}]
    set cuts  [expr {max(0, int(ceil(log([llength $loads] / double($tree_station_leaf)) / log(2))))}]
    set leaves {}
    foreach leaf_group [tree_bisect $loads $cuts -] {
        lappend leaves [tree_drive $leaf_group $tree_leaf_cell clk_station_leaf_${group}_[llength $leaves]]
    }
    lappend station_branches [tree_drive $leaves $tree_branch_cell clk_station_$group]
    puts "clock tree: bank group $group stations take [llength $leaves] leaves for [llength $sinks] registers"
}
set tree_levels(station) $station_branches

# The SRAM branches spread over 300 um of the core, and the balance puts a
# delay chain in front of each. In run r20 a single trunk buffer drove all
# 25 chains; the far ends lay 150 um away and the router put 98 um of the net
# on M2 and M3, so the inputs at the west end saw 327 ps of slew against the
# 320 ps limit. Taps for groups of up to four branches, and one half-trunk
# buffer for the western and one for the eastern taps, keep every net of the
# SRAM tree within about 60 um of its driver whatever layers it is given.
# The two extra levels take time that the delay chains give back: every SRAM
# branch of r20 had at least three delays.
set tap_loads [concat $sram_branches $station_branches]
set cuts [expr {max(0, int(ceil(log([llength $tap_loads] / double($tree_sram_tap)) / log(2))))}]
set sram_taps {}
foreach group [tree_bisect $tap_loads $cuts -] {
    lappend sram_taps [tree_drive $group $tree_branch_cell clk_sram_tap_[llength $sram_taps]]
}
set sram_halves {}
foreach group [tree_bisect $sram_taps 1 x] {
    lappend sram_halves [tree_drive $group $tree_root_cell clk_sram_half_[llength $sram_halves]]
}
set sram_trunk [tree_drive $sram_halves $tree_root_cell clk_sram_trunk]
set tree_levels(sram_tap) [concat $sram_taps $sram_halves]

# Clock gates are driven in groups of up to four by gate branches, which a
# trunk of their own feeds from the root. A gate takes about two buffer
# delays, so a gated path then arrives a little ahead of a free one, and the
# balance below delays it to match.
set cuts [expr {max(0, int(ceil(log([llength $gate_loads] / double($tree_gate_group)) / log(2))))}]
set gate_branches {}
foreach group [tree_bisect $gate_loads $cuts -] {
    lappend gate_branches [tree_drive $group $tree_branch_cell clk_gates_[llength $gate_branches]]
}
set gate_trunk [tree_drive $gate_branches $tree_root_cell clk_gates_trunk]
set tree_levels(gates) $gate_branches

# The root stands at the clock pin, so that the port drives a short net, and
# feeds a spine buffer on the trunk line above the middle of the core. Halfway
# from the spine to each branch a repeater keeps every trunk segment short.
set pin_box  [[lindex [$clock_port getBPins] 0] getBBox]
set root_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y   [expr {[$core yMax] - 2 * [[[ord::get_db] findMaster $tree_root_cell] getHeight]}]
set repeaters {}
foreach branch $branches {
    set x [expr {($root_x + [lindex $branch 1]) / 2}]
    lappend repeaters [tree_drive [list $branch] $tree_root_cell clk_repeater_[llength $repeaters] $x $tree_trunk_y]
}
set spine [tree_drive $repeaters $tree_root_cell clk_spine $root_x $tree_trunk_y]
set root  [tree_drive [list $spine $gate_trunk $sram_trunk] $tree_root_cell clk_root $root_x $root_y]
[lindex $root 0] connect $clock_net

foreach level {branch trunk tap zone leaf gates sram station sram_tap} {
    puts [format "clock tree: %-6s %4d buffers" $level [llength $tree_levels($level)]]
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Register and SRAM clock pins below a tree buffer or clock gate
proc tree_sinks {inst} {
    set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    set sinks {}
    foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[string match clk_* [$load getName]] || [string match ICG* [[$load getMaster] getName]]} {
            lappend sinks {*}[tree_sinks $load]
        } else {
            lappend sinks [get_pins [$load getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $sinks
}

# Mean clock arrival at the sinks below, in ps at the slow corner
proc tree_arrival {inst} {
    set arrivals {}
    foreach pin [tree_sinks $inst] {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Zone branches, clock gates, and SRAM and station branches (less their leads) that arrive
# early are delayed towards the latest one by a chain of small buffers in
# front of their input. The first round puts one delay in front of every
# early branch. From then on the step of a branch is the delay of the buffer
# in front of it, which drives a short net as every later one in the chain
# will, and each round fills the rest of the gap with that step, rounded to
# the nearest whole delay. A single assumed step of 15 ps had overshot the
# congestion-group gates, whose chains are seven delays long, by up to
# 40 ps. The shift that the first delay gives is no measure of the step,
# because it also sharpens the slew at the branch. The target is fixed in
# the first round, so that a branch that overshoots does not pull the others
# along. The tree is measured with placement parasitics after legalization.
proc tree_balance {rounds tolerance} {
    set branches {}
    set leads    {}
    foreach inst [$::tree_block getInsts] {
        if {[string match clk_zone_* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
            lappend branches $inst
            lappend leads 0
        } elseif {[string match clk_sram_\[0-9\]* [$inst getName]]} {
            lappend branches $inst
            lappend leads $::tree_sram_lead
        } elseif {[string match clk_station_\[0-9\]* [$inst getName]]} {
            lappend branches $inst
            lappend leads $::tree_station_lead
        }
    }
    set added 0
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set arrivals [lmap inst $branches {tree_arrival $inst}]
        if {$round == 1} {
            set target [tcl::mathfunc::max {*}[lmap arrival $arrivals lead $leads {expr {$arrival + $lead}}]]
        }
        set steps    {}
        set inserted 0
        foreach inst $branches arrival $arrivals lead $leads {
            set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
            set step  $::tree_delay_step
            set driver [[[$inst findITerm $input] getNet] getFirstOutput]
            if {$driver ne "NULL" && [string match clk_delay_* [[$driver getInst] getName]]} {
                set delay [[$driver getInst] getName]
                set step  [expr {[get_property [get_pins $delay/Y] arrival_max_rise] - \
                                 [get_property [get_pins $delay/A] arrival_max_rise]}]
            }
            lappend steps $step
            set gap   [expr {$target - $lead - $arrival}]
            set count [expr {$gap <= $tolerance ? 0 : int(floor($gap / $step + 0.5))}]
            if {$round == 1} {
                set count [expr {min($count, 1)}]
            }
            lassign [$inst getLocation] x y
            set location [list [expr {$x / double($::tree_dbu)}] [expr {$y / double($::tree_dbu)}]]
            for {set index 0} {$index < $count} {incr index} {
                insert_buffer -buffer_cell $::tree_delay_cell -load_pins [get_pins [$inst getName]/$input] \
                    -location $location -buffer_name clk_delay_$added -net_name clknet_delay_$added
                [[$inst findITerm $input] getNet] setSigType CLOCK
                incr added
            }
            incr inserted $count
        }
        puts [format "clock tree: balance round %d, branches %.1f to %.1f ps against %.1f, steps %.1f to %.1f ps, %d delays" \
            $round [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target \
            [tcl::mathfunc::min {*}$steps] [tcl::mathfunc::max {*}$steps] $inserted]
        if {$inserted == 0 && $round > 1} {
            break
        }
    }
    return $added
}
