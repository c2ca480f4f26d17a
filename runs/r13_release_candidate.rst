.. ===========================================================================
.. r13_release_candidate.rst : build with the measured-step clock tree
.. ===========================================================================

====================================================
r13: release candidate with the measured-step tree
====================================================

1. What was run
===============

A clean clone of ``e121399`` was built with an empty home folder by
``make route`` and then ``make final``, on 8 threads and 12 for detailed
routing and the ECO routes. It is the first build with the clock tree of
``5135e8a`` (balance by measured step, run r11) through routing. While the
stages before the clock tree ran, the clone was moved to ``cae4271`` (the
ECO route with kept wires of run r12, the hand-off views matched at the pin
load, documents), and during detailed routing to ``597f82b`` (the ECO's
clock slew repair). None of these changed an input of a stage before the
ECO, so make kept every stage that had run, and the ECO, finish and views
are those of ``597f82b``. Sign-off ran on the final database in three
partial runs side by side (``--only``, own ``--out``), with the project's
own checks beside them.

2. Stages
=========

The stage times are listed below with those of run r10, whose hosts were
somewhat slower.

=====================  ========  ========
Stage                  r10       r13
=====================  ========  ========
Synthesis              7:54      7:40
Floorplan and grid     1:20      1:16
Global placement       15:08     14:50
Stitch and placement   5:47      5:02
Clock tree             41:58     33:05
Global route           51:05     42:08
Detailed route         1:20:05   1:22:20
ECO, first round       46:15     46:05
ECO, second round      5:00      45:19
Finish                 10:25     4:07
=====================  ========  ========

``make route`` took 3:09:56 of wall time at a peak of 22.1 GB, which
detailed routing set (21.6 GB), and ``make final`` (ECO and finish)
1:35:36 at a peak of 21.9 GB. Synthesis gave the 100,183 cells of r10,
and scan reordering the same 1,137 links across clock leaves.

The clock tree took 1,982 hold buffers at its repair, and global route
none, where r10 took 1,806 and 443. Setup at SS after global route was
-32.2 ps (r10: -15.1 ps), and the routed database gave the figures below
(the flow's own extraction)::

    slow  setup WNS    -15.3 ps  TNS      -65.9 ps  hold WNS     25.1 ps  TNS        0.0 ps
    fast  setup WNS    255.3 ps  TNS        0.0 ps  hold WNS      2.6 ps  TNS        0.0 ps
    _130891_/B2                           320.00  421.19 -101.19 (VIOLATED)

3. ECO
======

The first round read the routed database with its extracted parasitics.
No clock pin stood within 3 ps of the clock slew limit, so the new clock
slew repair had nothing to do::

    eco: round 1, before slow {setup -15.306644901669367 hold 25.082963584250965} fast {setup 255.26059146264512 hold 2.594813263522278}
    eco: 0 of 15549 clock pins within 3.0 ps of the clock slew limit
    eco: 126 pins within 12% of the slew limit
    [INFO RSZ-0034] Found 10 slew violations.
    [INFO RSZ-0038] Inserted 7 buffers in 10 nets.
    eco: 35 cells new or resized, 24 threshold swaps in place, 86 nets on the new or resized, 68 wires destroyed
    eco_route: 35 work areas, 1893 nets over them opened, 2064 nets to route, 102637 keep their wires

The repair session took 7:55 and the route session 38:10 (detailed route
24:16 on 12 threads, peak 21.3 GB, no violation left). Its own extraction
then gave the figures below.

==========================  ==============  ==============
Figure                      Routed          ECO round 1
==========================  ==============  ==============
Setup WNS at SS (ps)        -15.3           -30.0
Hold WNS at SS (ps)         +25.1           +24.9
Hold WNS at FF (ps)         +2.6            +6.6
Slew and load misses        56              0
Router violations           0               0
==========================  ==============  ==============

The round mended every slew and load miss but lost 14.7 ps of setup. The
worst path after it runs from ``u_qd/u_table/entry_queue[0][1]`` to the
data input of queue-descriptor bank 2. Before the round the OR3x4
``_106303_`` drove ``place22589`` directly (33.2 ps and 143.4 ps). The
round's ``repair_design`` put the buffer ``wire32311`` (BUFx3) between
them, and once routed the three stages took 35.7, 61.4 and 104.4 ps, 25 ps
more. ``repair_design`` and the setup repair after it judged the new nets
by wire-load models (EST-0027), and the setup repair saw no violation::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0098] No setup violations found

The second round's setup repair, which only swaps thresholds and resizes
on a routed database, found 21 endpoints and changed 9 cells, all by
threshold, so no net lost its wires::

    eco: round 2, before slow {setup -29.979019386835965 hold 24.85592297480791} fast {setup 255.21085347094316 hold 6.600997552738846}
    eco: 0 cells new or resized, 9 threshold swaps in place, 0 nets on the new or resized, 0 wires destroyed

The second round's route session routed 27 nets that had no wire and
ended with no violation. Its own extraction gave the figures below.

==========================  ==============  ==============  ==============
Figure                      Routed          ECO round 1     ECO round 2
==========================  ==============  ==============  ==============
Setup WNS at SS (ps)        -15.3           -30.0           -7.2
Hold WNS at SS (ps)         +25.1           +24.9           +24.9
Hold WNS at FF (ps)         +2.6            +6.6            +6.6
Slew and load misses        56              0               0
==========================  ==============  ==============  ==============

The final database is the second round's. Its worst path is still the one
through ``wire32311`` into queue-descriptor bank 2. The cause is the
ECO's slew repair, which buffers a net whatever its slack and is judged
with wire-load models. A next attempt should keep ``repair_design`` off
nets on paths within the setup margin, or judge its buffers by the
extracted wires of the nets they split.

4. Sign-off
===========

The sign-off of the final database ran in three partial runs side by side
from 22:53, with the hand-off views and the project's own checks beside
them. The results that had come in at 23:45 are listed below.

=======================  ======  ==========================================
Check                    Result  Figure or note (r13, final database)
=======================  ======  ==========================================
size, design,            pass    100,160 cells, 15,488 registers
structure, crossings,
equiv
bench                    open    14 of 15 runs; the one-bank burst of DR-21
                                 fails; latency 7, mix 1.000
coverage, mutants        open    not run while a bench run fails
gatesim                  open    22 of 24, the same run on both netlists
placement, grid,         pass
macros, power, lvs,
routing
ir                       pass    VDD 1.04%, VSS 1.18%
corners, parasitics,     pass    no slew or load miss
electrical
slack                    fail    setup -7.2 ps at SS on 3 endpoints, into
                                 queue-descriptor bank 2; hold met
drc, clocks, sdc,        n/a     still running at 23:45
constrained,
exceptions
=======================  ======  ==========================================

The slack line of the sign-off::

    fail setup/func/SS: -0.007198 ns (at least 0), u_qd/u_table/entry_queue[0][1]$_SDFFCE_PN0P_/QN
        to u_qd/qd_bank[2].u_ram/u_macro/wd_in[10]; 3 of 32849 endpoints miss, by 0.008589 ns in all

The project's own checks on the same database are listed below.

======================  ======  ==============================================
Check                   Result  Figure
======================  ======  ==============================================
``scan-shift``          pass    eight chains of 1,936 flops (213 s)
``four-state``          pass    RTL and final netlist
``layout-targets``,     pass,   52.68% placed, 53.67% final against 53%;
placed and final        fail    SLVT 11.1%
``clock-targets``       fail    skew 128.2 ps (276.1 to 404.3 ps), insertion
                                404.3 ps, clock slew 54.5 / 49.7 / 48.2 ps at
                                SS, TT, FF (all within 60 ps), 2,898 hold
                                buffers
``bus-plan``            fail    every segment within its slew, worst 291.9 ps
                                (D3, D4), longest hop 150.8 um; 4 groups of
                                long paths outside the plan, all from
                                ``u_arbiter/s1_slot_reserved`` to the port
                                skid and head registers (94 paths)
``netlist-latency``     pass    7 cycles on the final netlist (1,179 s)
``handoff-check``       pass    read-backs, and the views within 5 ps of the
                                block at SS, TT and FF
======================  ======  ==============================================

Against run r10, the measured-step tree took the skew over registers and
SRAM pins from 178.9 to 128.2 ps and the latest arrival from 438.5 to
404.3 ps, and removed the clock slew misses of congestion group 19
(64.6 ps at SS in r10, 54.5 ps worst now). The hold buffers that
``make clock-targets`` counts rose from 2,249 to 2,898, although the tree
stage reported 1,982 and global route none, which was not traced before
this record was written. The long paths from ``u_arbiter/s1_slot_reserved``
were not seen in r10 and were not traced either.

5. Not run or open
==================

* The sign-off's DRC, clocks, sdc, constrained and exceptions checks had
  not ended when this record was written, and ``record`` was
  not run.
* Setup misses by 7.2 ps at SS, from the ECO's slew buffer on the worst
  path (section 3).
* Utilization 53.67% final, clock skew, insertion and hold buffers over
  their targets, and the bus plan's coverage (section 4).
* DR-14, DR-21 and DR-05, and the coverage, mutants and gate simulation
  that the DR-21 run blocks.
