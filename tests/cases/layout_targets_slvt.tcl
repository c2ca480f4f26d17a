# ============================================================================
# layout_targets_slvt.tcl : placed database turned mostly SLVT
# ============================================================================

# Input of the failing case of scripts/layout_targets.tcl. From the project's
# root, with the output outside the repository:
#
#   SLVT_INPUT=build/flow/place/kauri_qm.odb SLVT_OUTPUT=/tmp/slvt/kauri_qm.odb \
#       openroad -exit -no_splash -threads 2 tests/cases/layout_targets_slvt.tcl
#   make layout-targets CHECKS_ODB=/tmp/slvt/kauri_qm.odb
#
# The check must print "slvt share: FAIL" and "layout targets: FAIL" and stop
# with exit status 1.

read_db $::env(SLVT_INPUT)
set db [ord::get_db]

# Every RVT logic cell becomes its SLVT twin, which has the same footprint
# and pins in the kit.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![string match *_ASAP7_75t_R [$master getName]]} {
        continue
    }
    set twin [$db findMaster [string range [$master getName] 0 end-1]SL]
    if {$twin eq "NULL"} {
        error "layout_targets_slvt: no SLVT twin of [$master getName]"
    }
    $inst swapMaster $twin
    incr swapped
}
puts "layout_targets_slvt: $swapped cells swapped to SLVT"

file mkdir [file dirname $::env(SLVT_OUTPUT)]
write_db $::env(SLVT_OUTPUT)
