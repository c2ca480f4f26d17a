.. ===========================================================================
.. r23_eco_constraints.rst : ECO with port budgets from extracted parasitics
.. ===========================================================================

====================================================
r23: ECO with port budgets from extracted parasitics
====================================================

1. Cause and change
===================

Run r22 failed the sign-off on hold at FF by 3.6 ps at two endpoints of the
command port 4 (``cmd4_valid`` to ``port[4].u_port/count[1]``), where its
ECO had seen +7.1 ps. The port budgets count from the register whose clock
arrives at the mean, which the constraints pick when they are read, and the
ECO read them before the SPEF (``runs/r22_slot_pool_build.rst``, section
4). Commit ``d453199`` reads the constraints again after the SPEF in
``flow/eco.tcl`` and ``flow/eco_route.tcl``, and the SPEF once more after
them, in the order that the sign-off uses.

2. Build
========

Run r23 is run r22's clone, pulled to ``d453199``. Only the ECO stage's
inputs changed, so ``make final handoff`` went on from r22's routed
database: both ECO rounds, the final database and the hand-off views, in
1:22:04 and 23.7 GB at most. Synthesis, placement, the clock tree and
routing are r22's. The ECO's figures at SS (setup) and FF (hold):

========================  =======================  ====================
Step                      r22 (``2b178c0``)        r23 (``d453199``)
========================  =======================  ====================
Routed, as the ECO reads  -7.6 / +6.7 ps           -7.6 / +1.1 ps
ECO round 1               33 cells, 32 swaps,      35 cells, 32 swaps,
                          no hold buffer           2 hold buffers
Before ECO round 2        -4.3 / +7.1 ps           -4.7 / +3.8 ps
ECO round 2               2 cells, 4 swaps         7 cells, 3 swaps,
                                                   5 hold buffers
Flow's final figure       +8.5 / +7.1 ps           +6.6 / +5.3 ps
Detailed route DRC        0                        0
========================  =======================  ====================

With the constraints read after the SPEF the routed database showed +1.1 ps
of hold at FF in place of +6.7 ps, so both rounds added hold buffers up to
their margin of 5 ps. The first round's route stopped on DRT-1231 for the
same pin as in r22 and stalled at 291 markers for 61 iterations, and the
second round's route cleared them (840, 38, 18, 0).

3. Sign-off
===========

``make signoff`` at ``d453199`` ran on this build (49 min)::

    SIGNOFF PASS kauri_qm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +6.6 ps at SS, hold +4.9 ps at FF (``cmd0_data[65]`` to
``port[0].u_port/skid_data[65]``), +12.4 ps at TT and +35.0 ps at SS. The
worst slew is 290.7 ps, the static drop 1.05% (VDD) and 1.06% (VSS), and
the power 172.4 mW (136.5 mW in the SRAMs, 13.1 mW in the clock). The
sign-off's clock skew is 98.4 ps and its port skew 37.2 ps at SS against
55.6 ps. DRC ran on 132 of the die's 660 windows. The bench figures include
the wait after a one-bank dequeue burst, 0 cycles (``test=store_refill``).
The project's own checks:

======================  ======  ==============================================
Check                   Result  Figure (r23, final database)
======================  ======  ==============================================
``scan-shift``          pass    eight chains (158 s)
``four-state``          pass    RTL and final netlist (59 s)
``layout-targets``,     fail,   54.19% placed, 55.28% final against 53%;
placed and final        fail    SLVT 9.9% placed, 13.3% final
``bus-plan``            pass    every segment passes, 10,823 long paths
``clock-targets``       fail    skew 172.1 ps (291.9 to 464.0 ps), insertion
                                464.0 ps, clock slew 44.8 / 40.3 / 38.6 ps at
                                SS, TT, FF, 3,373 hold buffers
``netlist-latency``     pass    7 cycles on the final netlist (806 s)
``handoff-check``       pass    read-backs, and the views within 5 ps
======================  ======  ==============================================

The hand-off timing check, which reads the constraints after the SPEF as
the sign-off does, gives hold +4.88 ps at FF on the final database, where
r22's gave -3.56 ps. ``runs/signoff.csv`` holds the figures that
``--record`` wrote. The picture ``runs/kauri_qm_routed.png``, the pin
tables of ``doc/integration_pins.rst``, the figures of
``doc/integration.rst`` and the measured tables of ``doc/bus_plan.rst`` are
of this build's final database.

4. What it decided
==================

Reading the port budgets' reference with extracted parasitics removes the
ECO's blind spot at the ports, and the build of main's RTL, with the DR-26
spill and refill rules, passes the sign-off. The clock-tree and
utilization targets stay open and are worse than in r21, because the tree
of r22 is kept (``runs/r22_slot_pool_build.rst``, section 5). Not done in
this run: a change to the taps of the clock tree. After the sign-off the
layout of r23 passed one more draw of DRC windows (``signoff run ... --only
drc --seed 2``, 132 windows, at ``-j 3``, 27 min), with no marker outside
the rules that stock blocks break too; seed 3 was not drawn.
