# ============================================================================
# floorplan.tcl : outline, macros and pins of the flat block
# ============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_verilog $::env(FLOW_BUILD_DIR)/synth/$::env(DESIGN_NAME).v
link_design $::env(DESIGN_NAME)
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid} {
    return [expr {$grid * round($value / $grid)}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline was fixed at RTL freeze from 52% of the synthesized cells and
# macros. The utilization that the present netlist gives within it is
# reported, with every flop counted at the area of its scan twin.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

foreach library [$db getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set row_height  [um [$site getHeight]]

set margin      $::env(CORE_MARGIN)
set core_width  $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set core_left   $margin
set core_bottom $margin
set core_right  [expr {$margin + $core_width}]
set core_top    [expr {$margin + $core_height}]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area  [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(MAKE_TRACKS)

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Instances of one SRAM group, by the index of their generate block. The
# database escapes the dividers and brackets of flattened names.
proc find_macros {pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string match $pattern $name] && [[$inst getMaster] isBlock]} {
            regexp {\[([0-9]+)\]} $name -> index
            lappend found [list [expr {[info exists index] ? $index : 0}] $inst]
            unset -nocomplain index
        }
    }
    if {[llength $found] != $count} {
        error "floorplan: $pattern matches [llength $found] macros, not $count"
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

set qd_banks     [find_macros {u_qd/qd_bank\[*\].u_ram/u_macro}      4]
set link_banks   [find_macros {u_sched/*link_bank\[*\].u_ram/u_macro} 2]
set store_banks  [find_macros {u_store/bank\[*\].u_ram/u_macro}     16]
set config_ram   [find_macros {u_congestion/u_config_ram/u_macro}    1]

proc width_of {inst}  { return [um [[$inst getMaster] getWidth]] }
proc height_of {inst} { return [um [[$inst getMaster] getHeight]] }

# Every macro has its pins on its west edge (R0). MY turns them east.
proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

set channel     $::env(PIN_CHANNEL_WIDTH)
set gap         $::env(MACRO_GAP)
set halo        $::env(MACRO_HALO)

# Stacked macros keep one halo apart, so that their edge supply stripes on M4
# do not touch.
set stack_gap   [snap $halo $row_height]

set qd_width    [width_of [lindex $qd_banks 0]]
set store_width [width_of [lindex $store_banks 0]]
set link_width  [width_of [lindex $link_banks 0]]
set band_height [expr {max([height_of [lindex $qd_banks 0]], \
                           2 * [height_of [lindex $store_banks 0]] + $stack_gap)}]

# Zones from west to east: ports, queue descriptors with links and group
# configuration, core logic, store banks, channel outputs.
set qd_zone     [expr {2 * (2 * $qd_width + $channel) + $link_width + 2 * $gap}]
set store_zone  [expr {4 * (2 * $store_width + $channel) + 3 * $gap}]
set logic_width [expr {$core_width - $qd_zone - $store_zone}]
if {$logic_width < 60} {
    error "floorplan: the core leaves only $logic_width um beside the macros"
}

# The logic width is shared 30 : 40 : 40 between the port zone, the core
# logic and the channel outputs.
set port_zone   [expr {30.0 / 110 * $logic_width}]
set core_zone   [expr {40.0 / 110 * $logic_width}]
set qd_left     [expr {$core_left + $port_zone}]
set store_left  [expr {$qd_left + $qd_zone + $core_zone}]

# The band sits mid-height, with logic strips north and south. Where a strip
# would hold only short rows, the band goes flush with the south edge.
set strip       [expr {($core_height - $band_height) / 2}]
if {$strip < $::env(MIN_LOGIC_STRIP)} {
    set band_bottom $core_bottom
} else {
    set band_bottom [snap [expr {$core_bottom + $strip}] $row_height]
}
set band_top    [expr {$band_bottom + $band_height}]

# Queue-descriptor pairs face a shared pin channel.
set x $qd_left
foreach {west east} $qd_banks {
    place_at $west $x $band_bottom MY
    set x [expr {$x + $qd_width + $channel}]
    place_at $east $x $band_bottom R0
    set x [expr {$x + $qd_width + $gap}]
}

# Link and group configuration macros are stacked from the top of the band,
# with their pins toward the core logic.
set y $band_top
foreach inst [concat $link_banks $config_ram] {
    set y [expr {$y - [height_of $inst]}]
    place_at $inst $x $y MY
    set y [expr {$y - $stack_gap}]
}

# Store banks in groups of four. Two stacked pairs face their pin channel.
set x $store_left
set store_height [height_of [lindex $store_banks 0]]
set upper        [expr {$band_bottom + $store_height + $stack_gap}]
set channels     {}
foreach {west_upper west_lower east_upper east_lower} $store_banks {
    place_at $west_upper $x $upper       MY
    place_at $west_lower $x $band_bottom MY
    set x [expr {$x + $store_width + $channel}]
    lappend channels [list [expr {$x - $channel}] $x]
    place_at $east_upper $x $upper       R0
    place_at $east_lower $x $band_bottom R0
    set x [expr {$x + $store_width + $gap}]
}

cut_rows -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Bank-group stations
# ----------------------------------------------------------------------------

# Each group's station registers are fixed in its pin channel, in rows upward
# from the middle of the lower banks, so between their read-data pins and
# those of the upper banks. Widths are those of the scan twins, and both row
# ends stay clear for endcaps. Fences this small made global placement diverge.
set stations {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_store/station\w*\[([0-9]+)\]} $name -> group]} {
        dict lappend stations $group [list $name $inst]
    }
}
if {[dict size $stations] != [llength $channels]} {
    error "floorplan: station registers of [dict size $stations] bank groups, not [llength $channels]"
}

set endcap [um [[$db findMaster $::env(TAP_CELL_NAME)] getWidth]]
dict for {group members} $stations {
    lassign [lindex $channels $group] west east
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[um [$box xMin]] >= $west && [um [$box xMax]] <= $east &&
            [um [$box yMin]] >= $band_bottom + $store_height / 2} {
            lappend rows [list [$box yMin] $row]
        }
    }
    set members [lmap entry [lsort -dictionary -index 0 $members] {lindex $entry 1}]
    foreach entry [lsort -integer -index 0 $rows] {
        set row  [lindex $entry 1]
        set box  [$row getBBox]
        set x    [expr {[$box xMin] + [dbu $endcap]}]
        while {[llength $members]} {
            set inst  [lindex $members 0]
            set width [[$db findMaster [scan_twin [[$inst getMaster] getName]]] getWidth]
            if {$x + $width > [$box xMax] - [dbu $endcap]} {
                break
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $x [$box yMin]
            $inst setPlacementStatus FIRM
            set x [expr {$x + $width}]
            set members [lrange $members 1 end]
        }
    }
    if {[llength $members]} {
        error "floorplan: [llength $members] station registers of bank group $group find no room"
    }
    puts "floorplan: station registers of bank group $group fixed"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Spread pins evenly from one point of an edge to another, taking the layers
# in turn, each pin on a track of its layer.
proc place_edge_pins {edge pins layers from to} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set die   [$block getDieArea]
    set count [llength $pins]
    set step  [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0}]
    set index 0
    foreach pin $pins {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set grid  [$block findTrackGrid [$tech findLayer $layer]]
        set width [um [[$tech findLayer $layer] getWidth]]
        set along [expr {$from + $index * $step}]
        if {$edge eq "north"} {
            set tracks [$grid getGridX]
        } else {
            set tracks [$grid getGridY]
        }
        set pitch [um [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
        set along [expr {[um [lindex $tracks 0]] + $pitch * round(($along - [um [lindex $tracks 0]]) / $pitch)}]
        switch $edge {
            west  { set location [list [um [$die xMin]] $along]; set size [list 0.2 $width] }
            east  { set location [list [um [$die xMax]] $along]; set size [list 0.2 $width] }
            north { set location [list $along [um [$die yMax]]]; set size [list $width 0.2] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

proc port_pins {prefix data_bits} {
    set pins [list ${prefix}_valid ${prefix}_ready]
    for {set bit [expr {$data_bits - 1}]} {$bit >= 0} {incr bit -1} {
        lappend pins "${prefix}_data\[$bit\]"
    }
    return $pins
}

# Command ports on the west edge, port 0 at the north end
set command_pins {}
for {set port 0} {$port < 8} {incr port} {
    lappend command_pins {*}[port_pins cmd$port 72]
}
place_edge_pins west $command_pins {M4 M6} [expr {$core_top - 1}] [expr {$core_bottom + 1}]

# Channel ports on the east edge, channel 0 at the north end, then the response
set result_pins {}
for {set channel_index 0} {$channel_index < 8} {incr channel_index} {
    lappend result_pins {*}[port_pins chan$channel_index 73]
}
lappend result_pins {*}[port_pins rsp 32]
place_edge_pins east $result_pins {M4 M6} [expr {$core_top - 1}] [expr {$core_bottom + 1}]

# Clock, reset and scan enable at the middle of the north edge
set middle [expr {($core_left + $core_right) / 2}]
place_edge_pins north {rst_n clk scan_en} {M5 M7 M5} [expr {$middle - 2}] [expr {$middle + 2}]

# Each chain's ends above the part of the core that the chain serves
set chains $::env(SCAN_CHAINS)
for {set chain 0} {$chain < $chains} {incr chain} {
    set centre [expr {$core_left + ($chain + 0.5) * $core_width / $chains}]
    place_edge_pins north [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {M5 M7} \
        [expr {$centre - 1}] [expr {$centre + 1}]
}

write_stage floorplan
