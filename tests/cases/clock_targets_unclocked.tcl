# ============================================================================
# clock_targets_unclocked.tcl : routed database with one register unclocked
# ============================================================================

# Input of the failing case of scripts/clock_targets.tcl. From the project's
# root, with the output outside the repository and limits that the routed
# database meets on every figure:
#
#   UNCLOCKED_INPUT=build/flow/final/kauri_qm.odb UNCLOCKED_OUTPUT=/tmp/unclocked/kauri_qm.odb \
#       openroad -exit -no_splash -threads 2 tests/cases/clock_targets_unclocked.tcl
#   make clock-targets CHECKS_ODB=/tmp/unclocked/kauri_qm.odb CHECKS_DIR=/tmp/unclocked \
#       CLOCK_TARGETS_SKEW=1000 CLOCK_TARGETS_INSERTION=1000 CLOCK_TARGETS_SLEW=1000 \
#       CLOCK_TARGETS_HOLD_BUFFERS=100000
#
# Every corner must print "clocked pins: FAIL" with the register's pin, and
# the target must end in "clock targets: FAIL at slow typical fast" with exit
# status 2 from make.

read_db $::env(UNCLOCKED_INPUT)

# The clock pin of the first scan flop leaves its net. Its wires stay, so the
# database still counts as routed.
set register ""
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set register $inst
        break
    }
}
if {$register eq ""} {
    error "clock_targets_unclocked: no scan flop in $::env(UNCLOCKED_INPUT)"
}
[$register findITerm CLK] disconnect
puts "clock_targets_unclocked: [$register getName]/CLK disconnected"

file mkdir [file dirname $::env(UNCLOCKED_OUTPUT)]
write_db $::env(UNCLOCKED_OUTPUT)
