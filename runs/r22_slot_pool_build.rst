.. ===========================================================================
.. r22_slot_pool_build.rst : first build of the DR-26 slot-pool rules
.. ===========================================================================

==============================================
r22: first build of the DR-26 slot-pool rules
==============================================

1. Purpose
==========

Commit ``48867e6`` changed the spill and refill rules of the slot pool, so
that enqueues straight after a one-bank dequeue burst no longer wait
(DR-26). The bench, coverage and mutants passed on it in CI. Run r22 builds
``2b178c0``, which carries that RTL and changes no flow input against run
r21, from a clean clone with an empty build folder and an empty home folder.

The machine stopped at 16:03 during the clock-tree stage of the first
attempt (started 15:16). ``make final handoff`` was started again in the
same folder at 16:37 and went on from the clock-tree stage, because the
placement database and its inputs were unchanged. That second part took
2:56:07 and 24.4 GB at most.

2. Build
========

Synthesis gives 107,181 cells (r21: 107,407). The flow's figures at SS,
beside run r21's:

========================  =======================  ====================
Stage                     r21 (``d3ba2d7``)        r22 (``2b178c0``)
========================  =======================  ====================
Placed utilization        54.16%                   54.19%
Clock tree, setup         +3.4 ps                  -2.7 ps
Clock tree, hold buffers  1,865                    1,944
Global route, setup       -40.7 ps                 -18.4 ps
Global route, hold        569 buffers              1,155 buffers
Routed, setup / hold      -36.5 / +0.4 ps          -7.6 / +6.7 ps
ECO round 1               82 cells, 26 swaps       33 cells, 32 swaps
Before ECO round 2        -3.7 / +4.0 ps           -4.3 / +7.1 ps
ECO round 2               15 cells, 8 swaps        2 cells, 4 swaps
Flow's final figure       +3.4 / +2.5 ps           +8.5 / +7.1 ps
Detailed route DRC        0                        0
========================  =======================  ====================

The first ECO round buffered the 50 nets that missed the slew or load limit
once extracted, among them the placement buffer ``place23551``, which had
488 ps at global route. Its route again stopped on DRT-1231 (no access point
for ``u_qd/s4_copy[61]$_SDFF_PN0_/D``) and then stalled at 278 markers for
61 iterations. The second round's route cleared them (311, 18, 2, 0).

3. Sign-off
===========

``make signoff`` at ``213c25f`` (documents only against ``2b178c0``) ran on
this build in 53 min::

    FAIL  slack        34 of 36 items passed, 1300 s
            fail hold/func/FF: -0.003557 ns (at least 0), cmd4_valid to port[4].u_port/count[1]$_SDFF_PN0_/D; 2 of 34205 endpoints miss, by 0.003797 ns in all
            fail hold/shift/FF: -0.003557 ns (at least 0), cmd4_valid to port[4].u_port/count[1]$_SDFF_PN0_/D; 2 of 34205 endpoints miss, by 0.003797 ns in all
    SIGNOFF FAIL kauri_qm (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed. Setup is +8.5 ps at SS, hold +8.3 ps at TT and
+35.2 ps at SS, the worst slew 294 ps, the static drop 1.05% (VDD) and
1.06% (VSS), and the power 172.4 mW. The bench figures include the wait
after a one-bank dequeue burst, now 0 cycles (``test=store_refill``). The
project's own checks:

======================  ======  ==============================================
Check                   Result  Figure (r22, final database)
======================  ======  ==============================================
``scan-shift``          pass    eight chains (158 s)
``four-state``          pass    RTL and final netlist (64 s)
``layout-targets``,     fail,   54.19% placed, 55.28% final against 53%;
placed and final        fail    SLVT 9.9% placed, 13.3% final
``bus-plan``            pass    every segment passes, 10,823 long paths
``clock-targets``       fail    skew 172.0 ps (291.9 to 463.8 ps), insertion
                                463.8 ps, clock slew 44.8 / 40.3 / 38.6 ps at
                                SS, TT, FF, 3,366 hold buffers
``netlist-latency``     pass    7 cycles on the final netlist (890 s)
``handoff-check``       pass    read-backs, and the views within 5 ps
======================  ======  ==============================================

4. Cause of the hold miss
=========================

The command ports' budgets count from the register whose clock arrives at
the mean, and the constraints pick that register when they are read. The
sign-off reads the SPEF before the constraints and picked
``u_sched/channel[0].u_channel/head[0][7]``. The ECO stage read the
constraints with the database and the SPEF after them, so its reference
register was the one nearest the mean under no parasitics. Its second round
saw +7.1 ps of hold at FF and stopped.

Reading the constraints again after the SPEF, and the SPEF after them, on
the ECO database of this run gives the miss that the sign-off found:

=========================================  ================  ==========
Figure (ECO database, round 2 SPEF)        As the ECO read   Read again
=========================================  ================  ==========
Hold at FF, worst                          +7.1 ps           -0.9 ps
Hold at FF, ``port[4].u_port/count[1]``    +9.3 ps           -0.9 ps
Setup at SS, worst                         +8.5 ps           +8.5 ps
=========================================  ================  ==========

The remaining 2.7 ps to the sign-off's -3.6 ps come from the filled final
layout and the sign-off's own extraction. Commit ``d453199`` reads the
constraints and the SPEF again in ``flow/eco.tcl`` and ``flow/eco_route.tcl``.
Its hold repair keeps a margin of 5 ps. Run r23 repeats the ECO stage of
this build with that change (``runs/r23_eco_constraints.rst``).

5. Clock tree
=============

The clock-tree targets came out worse than in r21 (skew 130.1 to 172.0 ps,
insertion 431.2 to 463.8 ps, hold buffers 2,506 to 3,366) with the same
tree script. Two findings were read from the global-route databases of both
runs:

* The tap ``clk_tap_0_0_0_1`` (x = 62 um) drives 13 zone branches up to
  105 um away (r21: 15, up to 98 um). With global-route parasitics its
  farthest input saw 179.8 ps of slew (r21: 94.4 ps), for a wire of
  69.3 fF (r21: 62.2 fF), and its zone inputs arrive at 357 to 413 ps
  against about 360 ps for the other taps. The latest registers of the
  sign-off (``u_qd/u_table/entry_descriptor``, ``u_qd/s2``, 459.8 to
  463.8 ps) sit behind it. The tap level has no spread limit, unlike the
  zone and leaf levels.
* Global route added 1,155 hold buffers against 569 in r21. Of the
  827 added west of x = 50 um, 568 sit on the command data inputs
  (``cmd*_data``), against 174 in r21. This points to later capture
  clocks at the port registers against the reference of the port
  budgets, which was not traced further.

Neither was changed in this run. The span and fan-out of the taps, which
the tree script does not limit, are the next thing to judge at global
route.

6. Not done
===========

No extra DRC draw was made on this layout, and its routed picture and pin
tables were not made, because its sign-off failed.
