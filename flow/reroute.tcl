# ============================================================================
# reroute.tcl : listed nets routed again on the final route's database
# ============================================================================

# Sourced by flow/finish.tcl after it reads the ECO stage's database. Each
# net listed in flow/reroute_nets.txt loses its wire and keeps its guides,
# and the detailed router routes it again while every other net keeps its
# wires. A listed name that the database does not hold stops the stage, so
# that a list written for another build is not passed over in silence.

proc reroute_listed_nets {listing} {
    set block [ord::get_db_block]
    set file  [open $listing]
    set names {}
    foreach line [split [read $file] \n] {
        set line [string trim [lindex [split $line #] 0]]
        if {$line ne ""} {
            lappend names $line
        }
    }
    close $file
    if {[llength $names] == 0} {
        puts "reroute: no nets listed"
        return
    }
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "reroute: listed net $name is not in the database"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts "reroute: $name opened"
    }
    detailed_route -output_drc $::env(FLOW_BUILD_DIR)/final/reroute_drc.rpt \
                   -droute_end_iter 64 \
                   -verbose 1
    if {![design_is_routed]} {
        error "reroute: nets are left unrouted"
    }
    puts "reroute: [llength $names] nets routed again"
}
