# ============================================================================
# clock_targets.tcl : clock tree and hold buffers of a routed block
# ============================================================================

# One corner is loaded in a session, so that every pin property below is that
# corner's. Anything that keeps an item from being measured stops the session
# with an error, which the make target counts as a failure.

proc stop {message} {
    puts "clock targets: ERROR $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        stop "setting $name is missing"
    }
    return $default
}

set corner [setting CORNERS]
if {[llength $corner] != 1} {
    stop "one corner a session, not '$corner'"
}

# The platform names no typical corner, so its libraries come from the make
# target (TYPICAL_LIB_FILES).
setting [string toupper $corner]_LIB_FILES
source [setting PROJECT_DIR]/flow/load.tcl

set odb_file [setting CLOCK_TARGETS_ODB]
set out_dir  [setting CLOCK_TARGETS_OUT]
set spef     ""
if {[info exists ::env(CLOCK_TARGETS_SPEF)]} {
    set spef $::env(CLOCK_TARGETS_SPEF)
}
if {![file readable $odb_file]} {
    stop "cannot read $odb_file"
}

# A clock-tree stage database has no wires, so it can be measured with
# placement parasitics instead, with clock wires on M5 as that stage
# estimates them. Such figures compare trees and do not judge the targets.
set parasitics_mode [setting CLOCK_TARGETS_PARASITICS extracted]
if {$parasitics_mode ni {extracted placement}} {
    stop "CLOCK_TARGETS_PARASITICS '$parasitics_mode' is neither extracted nor placement"
}
file mkdir $out_dir

# Limits in ps
set skew_limit      [setting CLOCK_TARGETS_SKEW 50]
set insertion_limit [setting CLOCK_TARGETS_INSERTION 350]
set slew_limit      [setting CLOCK_TARGETS_SLEW 60]
set hold_limit      [setting CLOCK_TARGETS_HOLD_BUFFERS 1500]
foreach limit {skew_limit insertion_limit slew_limit hold_limit} {
    if {![string is double -strict [set $limit]]} {
        stop "$limit '[set $limit]' is not a number"
    }
}
set worst_count 5

# ----------------------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------------------

read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$odb_file holds no block"
}

set signal_nets 0
set routed      0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$parasitics_mode eq "extracted" && ($signal_nets == 0 || $routed < $signal_nets)} {
    stop "$routed of $signal_nets signal nets of $odb_file are routed"
}
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    stop "$unplaced instances of $odb_file are not placed"
}

# Functional mode with the tree built, so that the port delays follow the
# registers' mean clock arrival as in sign-off
set ::clock_tree_built 1
read_sdc [setting SDC_FILE]
source [setting SET_RC_TCL]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The extractor only warns when it finds no wire and then writes no file, so
# the file is checked before it is read.
if {$parasitics_mode eq "placement"} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement, clock wires on M5"
} else {
    if {$spef eq ""} {
        set spef $out_dir/[setting DESIGN_NAME].spef
        file delete $spef
        define_process_corner -ext_model_index 0 X
        if {[catch {extract_parasitics -ext_model_file [setting RCX_RULES]} message]} {
            stop "extraction failed: $message"
        }
        write_spef $spef
        set parasitics "extracted (OpenRCX, [file tail [setting RCX_RULES]])"
    } else {
        set parasitics "read from SPEF"
    }
    if {![file readable $spef]} {
        stop "no parasitics in $spef"
    }
    if {[catch {read_spef -corner $corner $spef} message]} {
        stop "SPEF not read: $message"
    }
    set parasitics "$parasitics, [file normalize $spef]"
}

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

# Registers are the scan flops and any plain flop left, SRAMs every clock pin
# of a fake SRAM or register file (the register file has a read and a write
# clock).
set clock_pins {}
set registers  0
set srams      0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match DFF* $master]} {
        set names {CLK}
    } elseif {[string match fakeram* $master] || [string match fakeregfile* $master]} {
        set names {}
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[string match -nocase *clk [$mterm getName]]} {
                lappend names [$mterm getName]
            }
        }
    } else {
        continue
    }
    foreach name $names {
        set pin [sta::find_pin [$inst getName]/$name]
        if {$pin eq "NULL" || $pin eq ""} {
            stop "no timing pin [$inst getName]/$name"
        }
        lappend clock_pins $pin
        if {$name eq "CLK"} {
            incr registers
        } else {
            incr srams
        }
    }
}
if {$registers == 0 || $srams == 0} {
    stop "found $registers register and $srams SRAM clock pins"
}

# Rising arrival and worst slew of every pin. A pin that no clock reaches
# reads an arrival and a slew of zero, so it is known by its empty clock list
# and fails the check.
set arrivals  {}
set slews     {}
set unclocked {}
foreach pin $clock_pins {
    set name [get_full_name $pin]
    if {[catch {
            set clocks  [get_property $pin clocks]
            set arrival [get_property $pin arrival_max_rise]
            set slew    [get_property $pin slew_max]
        }] || ![llength $clocks] || ![string is double -strict $arrival] || ![string is double -strict $slew]} {
        lappend unclocked $name
        continue
    }
    lappend arrivals [list $name $arrival]
    lappend slews    [list $name $slew]
}
set arrivals [lsort -real -index 1 $arrivals]
set slews    [lsort -real -decreasing -index 1 $slews]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report_file $out_dir/$corner.rpt
set report [open $report_file w]
proc say {line} {
    puts $line
    puts $::report $line
}

set results {}
proc judge {name passed line} {
    lappend ::results $passed
    say [format "%-20s %-4s %s" $name: [expr {$passed ? "PASS" : "FAIL"}] $line]
}

proc worst {entries} {
    foreach entry [lrange $entries 0 [expr {$::worst_count - 1}]] {
        say [format "    %8.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
    }
}

say "Clock targets of [file normalize $odb_file] at the $corner corner"
say "Parasitics: $parasitics"
say [format "Clock pins: %d register and %d SRAM, functional mode, propagated clock" $registers $srams]
say ""

judge "clocked pins" [expr {[llength $unclocked] == 0}] \
    "[llength $unclocked] of [llength $clock_pins] clock pins reached by no clock"
foreach name [lrange $unclocked 0 [expr {$worst_count - 1}]] {
    say "    $name"
}

# Skew and insertion delay at the slow corner. Skew is taken between late
# arrivals, so the derate scales every pin alike. report_clock_latency sets
# the early arrival of one pin against the late arrival of another, which
# adds the derate's share of the insertion delay.
if {$corner eq "slow" && [llength $arrivals]} {
    set earliest [lindex $arrivals 0 1]
    set latest   [lindex $arrivals end 1]
    judge "skew" [expr {$latest - $earliest <= $skew_limit}] \
        [format "%.1f ps (late rising arrival %.1f to %.1f ps), limit %s ps" \
            [expr {$latest - $earliest}] $earliest $latest $skew_limit]
    say "  latest:"
    worst [lreverse $arrivals]
    say "  earliest:"
    worst $arrivals

    judge "insertion delay" [expr {$latest <= $insertion_limit}] \
        [format "%.1f ps from the clock port, limit %s ps" $latest $insertion_limit]
}

# Clock slew at every corner
if {[llength $slews]} {
    set over 0
    foreach entry $slews {
        if {[lindex $entry 1] > $slew_limit} {
            incr over
        }
    }
    judge "clock slew $corner" [expr {$over == 0}] \
        [format "%.1f ps worst, %d pins over, limit %s ps" [lindex $slews 0 1] $over $slew_limit]
    worst $slews
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# repair_timing -hold names each buffer that it inserts hold<number>, and no
# other step of the flow uses that name. They are counted by name, whatever
# their cell.
if {$corner eq "slow"} {
    set hold_masters {}
    set hold_buffers 0
    foreach inst [$block getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            incr hold_buffers
            dict incr hold_masters [[$inst getMaster] getName]
        }
    }
    set cells [join [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $hold_masters] {
        format "%s %d" $master $count
    }] ", "]
    if {$cells eq ""} {
        set cells none
    }
    judge "hold buffers" [expr {$hold_buffers <= $hold_limit}] \
        "$hold_buffers instances named hold<number> ($cells), limit $hold_limit"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

say ""
if {0 in $results} {
    say "clock targets $corner: FAIL"
    close $report
    exit 1
}
say "clock targets $corner: PASS"
close $report
