.. ===========================================================================
.. r14_release_run.rst : the whole make signoff from a clean clone
.. ===========================================================================

============================================================
r14: whole ``make signoff`` from a clean clone at one commit
============================================================

1. What was run
===============

A clean clone of ``6e4c083`` with an empty build folder and an empty home
folder ran ``make signoff``: synthesis, floorplan, grid, scan, placement,
clock tree, global and detailed route, the ECO stage, finish, the hand-off
views, then ``signoff run signoff/kauri_qm.toml --record`` with the
project's own checks beside it. Nothing was changed in the clone during the
run. The stages ran on 8 threads, detailed routing and the ECO routes on 12.
The command was::

    env -i PATH=... FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk \
        PYTHON_EXE=/opt/eda/bin/python3 HOME=<empty folder> \
        /usr/bin/time -v make signoff

``6e4c083`` differs from run r13's flow in two places: the ECO estimates
placement parasitics before it reads the SPEF (``f349346``), and
``make signoff`` passes ``--record`` (``6e4c083``). Every stage before the
ECO had the inputs of run r13, and gave r13's figures to the last digit
(global route: setup -32.2 ps at SS; routed: -15.3 ps, hold +2.6 ps at FF,
one slew miss of 421.19 ps).

The clone stood in a folder without the locked limits beside it, so the
sign-off's ``lock`` check had nothing to compare (N/A). The same check in
the project's working copy at ``6e4c083`` passes (2 of 2 items).

2. Stages
=========

The host of this run was about three times faster than run r13's in
detailed routing. Times are from the databases' write times.

=====================  ========  ========
Stage                  r13       r14
=====================  ========  ========
Synthesis              7:40      3:47
Floorplan and grid     1:16      0:42
Global placement       14:50     5:47
Stitch and placement   5:02      2:29
Clock tree             33:05     12:24
Global route           42:08     23:06
Detailed route         1:22:20   30:55
ECO, first round       46:05     25:15
ECO, second round      45:19     21:35
Finish                 4:07      1:12
Hand-off views                   5:53
=====================  ========  ========

``make signoff`` took 2:58:12 of wall time, at a peak of 22.6 GB (the
largest process; ``/usr/bin/time -v``). Sign-off and the project's own
checks took the last 45 minutes, beside each other; the sign-off's routing
check (2,671 s), IR (2,221 s) and timing checks (1,975 s) were the longest.

3. ECO
======

The first round read the routed database with its extracted parasitics, as
in run r13, but with placement estimates underneath them
(``estimate_parasitics -placement`` before ``read_spef``). Every routed net
kept its extracted parasitics (the worst slack read -15.307 ps before the
repair, as in r13), and no warning of wire-load models (EST-0027) was
printed. ``repair_design`` made the same choices as in r13 (10 slew
violations, 7 buffers in 10 nets), but the setup repair now saw the new
nets with wires and sized the slew buffer on the worst path from BUFx3 to
BUFx16f::

    [INFO RSZ-0034] Found 10 slew violations.
    [INFO RSZ-0038] Inserted 7 buffers in 10 nets.
    [INFO RSZ-0094] Found 21 endpoints with setup violations.
    [INFO RSZ-0051] Resized 38 instances: 15 up, 0 up match, 0 down, 23 VT
    [INFO RSZ-0032] Inserted 4 hold buffers.
    eco: 34 cells new or resized, 23 threshold swaps in place, 78 nets on the new or resized, 59 wires destroyed
    eco_route: 34 work areas, 1884 nets over them opened, 2042 nets to route, 102660 keep their wires

The setup repair reached +10.7 ps on its estimate. The round's own
extraction gave -0.6 ps on the same path (``_106303_`` through
``wire32311`` and ``place22589`` into queue-descriptor bank 2), so the
estimate of the re-routed nets was 11 ps optimistic there. The second round
mended it by 3 resized cells and 9 threshold swaps::

    eco: round 2, before slow {setup -0.6318279258388364 hold 24.85039961523833} fast {setup 256.47306603268305 hold 5.565548044684742}
    eco: 3 cells new or resized, 9 threshold swaps in place, 12 nets on the new or resized, 0 wires destroyed
    eco_route: 3 work areas, 217 nets over them opened, 259 nets to route, 104443 keep their wires

In the second round the resizer re-estimated the nets of the swapped cells
from the guides that ``global_route -start_incremental`` had loaded, and
warned of missing routes to some of their pins (EST-0026).

==========================  ==========  ==========  ==========  ==========
Figure (flow's extraction)  r13 final   Routed      ECO 1       ECO 2
==========================  ==========  ==========  ==========  ==========
Setup WNS at SS (ps)        -7.2        -15.3       -0.6        +4.8
Hold WNS at SS (ps)         +24.9       +25.1       +24.9       +24.9
Hold WNS at FF (ps)         +6.6        +2.6        +5.6        +5.6
Slew and load misses        0           56          0           0
Router violations           0           0           0           0
Detailed route (min:s)                  24:47       10:09       9:04
==========================  ==========  ==========  ==========  ==========

The ECO routes peaked at 22.1 GB (first round) and 21.7 GB (second).

4. Sign-off at ``6e4c083``
==========================

``signoff run signoff/kauri_qm.toml --record`` ended with::

    SIGNOFF FAIL kauri_qm (not signed off): 21 passed; failed: slack, clocks; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Slack and clocks failed only on their open-item rows, because the block
met both and a row under which nothing fails must be removed::

    fail pending/*: nothing fails under the pending row kauri_qm:slack: remove the row
    fail pending/*: nothing fails under the pending row kauri_qm:clocks: remove the row

Every other item of both checks passed. The rows were removed, and the row
``bus_plan`` with them (section 5), in ``afd34c4`` (section 6).

=======================  ======  ==============================================
Check                    Result  Figure or note (r14, final database)
=======================  ======  ==============================================
size                     pass    100,160 cells, 87,628 of logic, 15,488
                                 registers (100,000 planned)
design, structure,       pass
equiv, rtl, crossings
bench                    open    14 of 15 runs; the one-bank burst of DR-21
                                 (0.918 commands per cycle); latency 7, mix
                                 1.000, held-queue wait 3
coverage, mutants        open    not run while that bench run fails
gatesim                  open    22 of 24, the same run on both netlists
placement                pass    53.67% (14,565.3 um2 of cells, 17,483.6 um2
                                 of macros, 60,349.5 um2 of core)
grid, macros, lvs        pass    LVS traces metal and vias to the cells' pins
                                 (the kit has no LVS deck)
drc                      pass    0 violations on 132 of the die's 660 windows
                                 (258 rules); 86,008 markers in 16 rules that
                                 stock blocks break too, not judged
routing                  pass    938,530 um of wire, 1,259,984 vias, 0 router
                                 violations
power                    pass    170.8 mW at TT on the workload run
                                 (136.5 mW in the SRAMs, 12.5 mW clock;
                                 estimate, from the SRAM figures)
ir                       pass    VDD 1.04%, VSS 1.18% (estimate)
parasitics, corners      pass
electrical               pass    worst slew 296.3 ps of 320 at SS, no load or
                                 fanout miss
slack                    fail    only the open-item row: setup +4.8 ps at SS
                                 (``u_qd/u_table/entry_queue[0][1]`` to
                                 queue-descriptor bank 2), hold +11.0 ps at
                                 FF, +18.1 at TT, +24.9 at SS, both modes
clocks                   fail    only the open-item row: clock slew 49.7 ps
                                 at TT, port skew 18.0 ps at SS (limit 55.6)
sdc, constrained,        pass    66,980 endpoints timed, 2 exceptions
exceptions
goals                    pass    mix 1.000, latency 7, die 62,831.6 um2,
                                 macros 17,483.6 um2
record                   n/a     15 figures written to ``runs/signoff.csv``
lock                     n/a     no locked limits beside the clone (section 1)
=======================  ======  ==============================================

5. Own checks
=============

======================  ======  ==============================================
Check                   Result  Figure (r14, final database)
======================  ======  ==============================================
``scan-shift``          pass    eight chains of 1,936 flops (111 s)
``four-state``          pass    RTL and final netlist (53 s)
``layout-targets``,     pass,   52.68% placed, 53.67% final against 53%;
placed and final        fail    SLVT 7.1% placed, 11.1% final
``bus-plan``            pass    every segment meets setup, slew, layers and
                                spacing (longest hop 150.8 um, worst slew
                                291.9 ps); no long path outside the plan
``clock-targets``       fail    skew 128.3 ps (276.0 to 404.3 ps), insertion
                                404.3 ps, clock slew 54.5 / 49.7 / 48.2 ps at
                                SS, TT, FF (met), 2,898 hold buffers
``netlist-latency``     pass    7 cycles on the final netlist (734 s)
``handoff-check``       pass    read-backs, and the views within 5 ps of the
                                block at SS, TT and FF
======================  ======  ==============================================

The bus-plan check of run r13 found 4 groups of long paths from
``u_arbiter/s1_slot_reserved`` to the port skid and head registers outside
the plan. The register stands at x = 170.9 um in both runs (placed
database), beside its other loads in the queue-descriptor pipeline, and
feeds the store's free slot pool, whose ready signal gates the eligibility
of the command ports. The check traces each unit's worst path to each
endpoint, so which long paths it sees follows the slack. In r13 the ECO's
slow buffer on the worst path made those paths the worst at their
endpoints; in r14 they are not, and no group is outside the plan. The paths
are still there, and the plan has no segment for them.

6. Sign-off at ``afd34c4``
==========================

The open items were brought to r14's misses in ``afd34c4``, which changes
only ``signoff/pending`` and ``runs/signoff.csv`` (the figures that the
first sign-off wrote). The r14 clone was moved to ``afd34c4``, with the
locked limits linked beside it, and ``make signoff`` ran again. Every one
of the 43 input stamps matched its file, so make rebuilt no stage and went
straight to the sign-off and the project's own checks (44:33 of wall time,
16.3 GB at most). It ended with::

    SIGNOFF OPEN kauri_qm (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock now passes (2 of 2 items), slack passes with setup +4.8 ps at SS and
hold +11.0 ps at FF, and clocks passes with the clock slew at 49.7 ps. What
stays open is the bench run of DR-21 and the coverage, mutants and gate
simulation that it blocks, all under their open-item rows. The record
check wrote the same 15 figures, so ``runs/signoff.csv`` did not change. The
own checks gave the results of section 5 again, ``layout-targets`` and
``clock-targets`` failing on their open items, so ``make signoff`` exits
with 2.

This is a sign-off at the release commit of a build made from an empty
folder one commit earlier, with no stage input changed between the two.
It is not a build of ``afd34c4`` from an empty folder; that would take
about three hours on this host again and was not run.

7. Causes traced
================

Hold buffers. The tree stage's repair inserted 1,982 at a margin of 10 ps
(placement estimates), and global route's repair 912 more at a margin of
15 ps for 1,201 endpoints, which started at -2.8 ps at FF; the ECO added
4. The r13 record said that global route added none. It read the final
row of that repair's table, which gives 0 buffers and no RSZ-0032 line
follows it, while the rows above count 907 buffers by iteration 1,200;
counting the instances of each stage's database gives 1,982 after the tree
and 2,894 after global route::

        1200 |       0 |     907 |            0 |    +0.2% |  -6.986 |  -6.986 | u_qd/u_table/entry_descriptor[0][206]$_SDFFCE_PN0P_/SI
       final |       0 |       0 |            0 |    +0.2% |  14.170 |   0.000 | u_qd/s3_bank[3]$_SDFF_PN0_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Of the 2,898 buffers, 1,685 lie on paths from input ports (558 of them behind the ports' input buffers), 987
behind flops, nearly all on scan inputs (974 scan-input ends), and 226
behind other logic. The ports' hold budget is 0 ps from the mean register
clock, and scan neighbours on different leaves differ by the tree's skew.

Utilization. The outline holds the synthesized cells, with flops at their
scan twins' area, and the macros at 52.07%. The final database adds
965 um2 of cells, 1.60 points:

===================  ========  ======  ======================================
Cells                Area      Points  Note
                     (um2)
===================  ========  ======  ======================================
Taps                 343.0     0.57    11,763; 9,580 of them are the end caps
                                       of 4,790 row pieces between macros
Clock tree           303.2     0.50    1,560 buffers
Hold buffers         211.3     0.35    2,898 BUFx2
Repair               97.0      0.16    sizing and buffers after placement
Ties                 10.7      0.02    244
===================  ========  ======  ======================================

The taps and the tree alone exceed the one point that the final database
may add, so no cut of hold buffers reaches 53%. The measurement is from the
final database (``CORE_WELLTAP``, instance names by the tool that made
them).

8. Not run or open
==================

* Utilization 53.67% against 53%, and the clock skew, insertion and hold
  buffer targets (section 7).
* DR-14, DR-21 and DR-05; the bench run of DR-21 fails, so coverage and
  mutants are not run, and gate simulation fails on the same run.
* DRC ran on 132 of the die's 660 windows, as sign-off draws them.
