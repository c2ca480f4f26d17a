.. ===========================================================================
.. r16_tap_plan.rst : release build with the tap plan
.. ===========================================================================

=========================================================
r16: release build with taps only where a well needs one
=========================================================

1. What was run
===============

A clean clone of ``4566832`` with an empty build folder and an empty home
folder ran ``make signoff``, with the locked limits beside it. The command
and the thread counts were those of runs r14 and r15 (8 threads, 12 for
detailed routing and the ECO routes), and nothing else ran on the host.
``4566832`` differs from release 1.0 in ``flow/grid.tcl`` only (section 2);
the RTL is that of ``c9c5339``.

A first try of the same build, with run r15 and a CI check beside it on
the host, was lost with the machine before its detailed route ended. Its
clock tree differed from this run's in the orientation of two clock delay
cells, and its global route then gave -24.5 ps of setup at SS where this
run gives +1.3 ps. The cause of that difference was not traced.

2. Taps
=======

In run r14 ``tapcell`` gave each of the 4,790 row pieces two end caps,
9,580 of its 11,763 taps (0.46 points of utilization). Most row pieces lie
in the channels between macros: 3,608 of them are shorter than 10 um, the
pin channels 3.94 um wide and the gaps between neighbouring macros 1.94 um.
The grid stage now lays the checkerboard of taps without end caps, then
walks every row piece and adds a tap where a point of either well, which
the piece shares with the row above or below, lies more than 25 um from a
tap in that well. Even rows are walked first, so that a narrow channel gets
a tap in every other row::

    [INFO TAP-0005] Inserted 2183 tapcells.
    grid: 2412 taps added at row pieces, 4595 taps in all

The sign-off's placement check judges the taps with every other rule of
the placed and final databases (section 5).

3. Stages
=========

Times are from the databases' write times.

=====================  ========  ========
Stage                  r14       r16
=====================  ========  ========
Synthesis              3:47      2:54
Floorplan and grid     0:42      0:28
Global placement       5:47      4:33
Stitch and placement   2:29      1:48
Clock tree             12:24     10:11
Global route           23:06     15:25
Detailed route         30:55     26:08
ECO, first round       25:15     17:37
ECO, second round      21:35     17:24
Finish                 1:12      1:03
Hand-off views         5:53      4:37
=====================  ========  ========

``make signoff`` took 2:17:21 of wall time, at a peak of 22.2 GB (the
largest process; ``/usr/bin/time -v``), and exited with 2.

4. Clock tree, routing and ECO
==============================

The clock tree and global route met setup at SS (+3.8 ps and +1.3 ps with
placement and global-route parasitics), against r14's -32.2 ps at global
route. Extracted from the routed layout, setup fell by 19.6 ps, where r14's
had risen by 16.9 ps, so the global route's estimate is within about 20 ps
either way. The ECO mended the loss in its two rounds::

    eco: round 1, before slow {setup -18.337664793309866 hold 29.23528097966774} fast {setup 255.8298028096449 hold 4.476252719721161}
    eco: 21 cells new or resized, 39 threshold swaps in place, 48 nets on the new or resized, 39 wires destroyed
    eco: round 2, before slow {setup -1.498912111535781 hold 29.437785660168537} fast {setup 255.8427924190849 hold 7.868677962896867}
    eco: 7 cells new or resized, 9 threshold swaps in place, 17 nets on the new or resized, 1 wires destroyed

The table gives the flow's own figures, from its extraction of each
database.

==========================  ==========  ==========  ==========  ==========
Figure (flow)               Global      Routed      ECO 1       ECO 2
                            route
==========================  ==========  ==========  ==========  ==========
Setup WNS at SS (ps)        +1.3        -18.3       -1.5        +2.0
Setup TNS at SS (ps)        0           -111.3      n/a         0
Hold WNS at SS (ps)         +32.2       +29.2       +29.4       +29.3
Hold WNS at FF (ps)         +13.6       +4.5        +7.9        +7.9
Slew and load misses        n/a         54          0           0
Router violations           n/a         0           0           0
==========================  ==========  ==========  ==========  ==========

Hold buffers were counted by instance in each stage's database: 2,019
after the clock tree (r14: 1,982), 2,514 after global route (r14: 2,894)
and 2,515 in the final database (r14: 2,898). Global route's repair
inserted 495 against r14's 912, because it started from 410 endpoints
below the margin (r14: 1,201).

5. Sign-off
===========

``signoff run signoff/kauri_qm.toml --record`` ended with::

    SIGNOFF FAIL kauri_qm (not signed off): 23 passed; failed: drc; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check compared the locked limits (2 of 2 items). Every timing
and electrical item passed, and the function items stayed open on DR-21
as in r14. DRC failed on one marker::

    fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (212.97, 132.47) in kauri_qm; stock blocks have none

The figures of both runs are compared below.

=======================  ==================  ==================
Figure (sign-off)        r14                 r16
=======================  ==================  ==================
Setup at SS              +4.8 ps             +2.0 ps
Hold at FF / TT / SS     +11.0 / +18.1 /     +3.7 / +13.1 /
                         +24.9 ps            +29.3 ps
Worst slew at SS         296.3 ps            299.7 ps
Clock slew at TT         49.7 ps             35.5 ps
Port skew at SS          18.0 ps             33.5 ps (limit 55.6)
Static drop VDD / VSS    1.04% / 1.18%       1.13% / 1.24%
Power at TT              170.8 mW            170.8 mW
Farthest cell from a     n/a                 24.8 um (limit 30)
tap
DRC (132 of 660          0                   1 (V1.S.2)
windows)
=======================  ==================  ==================

6. Own checks
=============

The project's own checks gave the results below on the final database.

======================  ======  ==============================================
Check                   Result  Figure (r16, final database)
======================  ======  ==============================================
``scan-shift``          pass    eight chains of 1,936 flops (104 s)
``four-state``          pass    RTL and final netlist (39 s)
``layout-targets``,     pass,   52.33% placed, 53.29% final against 53%;
placed and final        fail    SLVT 7.1% placed, 11.2% final
``bus-plan``            pass    every segment passes
``clock-targets``       fail    skew 188.8 ps (264.5 to 453.3 ps), insertion
                                453.3 ps, clock slew 41.9 ps at SS, 2,515
                                hold buffers
``netlist-latency``     pass    7 cycles on the final netlist (560 s)
``handoff-check``       pass    read-backs, and the views within 5 ps
======================  ======  ==============================================

7. Utilization and the clock tree
=================================

The final database adds 733 um2 of cells to the outline's 52.07%, against
r14's 965 um2. The classes were counted by cell and instance name in the
final databases.

===================  ==================  ==================
Cells                r14 (um2, points)   r16 (um2, points)
===================  ==================  ==================
Taps                 343.0, 0.57         134.0, 0.22
Clock tree           303.2, 0.50         302.8, 0.50
Hold buffers         211.3, 0.35         183.3, 0.30
Repair               97.0, 0.16          102.2, 0.17
Ties                 10.7, 0.02          10.7, 0.02
Final utilization    53.67%              53.29%
===================  ==================  ==================

The taps fell by 0.35 points and the hold buffers by 0.05, so the final
database is 0.29 points over its limit. The tree and the hold buffers alone
now take 0.80 of the one point that may be added.

The clock arrives later than in r14. ``make clock-targets`` on the same
final database with placement parasitics (clock wires at the RC of M5)
gives 286.3 to 404.1 ps, and on the tree stage's database 285.7 to
404.7 ps. Extracted, the final database gives 264.5 to 453.3 ps. The
latest registers (``u_qd/u_table/entry_descriptor``) are therefore 49 ps
later than their estimate, which is as late as r14's extracted figure
(404.3 ps), so the difference arises in the routing of the clock nets. Their path runs
from the root through the trunk and the zone tap ``clk_tap_0_0_0_1``,
whose net spans 183 um to its ten loads, to the zone buffer
``clk_zone_0_0_0_1_5`` behind a delay cell. Which of these nets was routed
longer or on lower layers than in r14 was not traced.

8. DRC marker
=============

The marker lies on the clock gate ``ICGx8DC_ASAP7_75t_L`` at (212.706,
132.300) um. The kit's abstract of that cell gives its ``CLK`` pin M1
shapes, an M2 bar and six V1 cuts between them. The router reached the
pin with its own M1 to M2 via on the pin's upper M1 shape, at 212.976 to
212.994 um by 132.480 to 132.498 um, and that cut lies 18.4 nm corner to
corner from the pin's own V1 cut at 212.954 to 212.972 um by 132.444 to
132.462 um, against 23 nm. Both cuts are on the clock net, and the
router's rules have no corner-to-corner spacing of V1, so it saw no
violation. The same access can be chosen at any clock gate of this cell in
any run. The sign-off's deck ran on 132 of the die's 660 windows, so r14's
pass does not show that r14 has no such access outside those windows. Two
more draws of windows on r16's final database (``signoff run ... --only
drc --seed 2`` and ``--seed 3``) found no other marker of any judged rule;
the third draw found the same one.

A fix must keep the router from placing a V1 beside a gate's own cuts, for
example an obstruction over the ``CLK`` pin's M1 shapes of each clock gate
before detailed routing, so that the router uses the pin's M2 bar. It was
not written, because it reroutes the whole block and a build takes more
than two hours.

9. Decision
===========

r16 misses the release: its sign-off fails on the DRC marker, and its
clock tree is 49 ps later at the latest registers than r14's. Its
utilization (53.29%) is the best of any run, but still over the limit.
The grid change of ``4566832`` was reverted, so the flow on main is again
that of release 1.0, whose build is run r14's. The tap plan stays in the
history, and its figures stand in ``signoff/pending`` as the third attempt
at utilization.

10. Not run or open
===================

* No repair of the DRC marker was tried. Three draws of 132 windows were
  checked, not the whole die.
* The clock nets of r14 and r16 were not compared, so the cause of the
  49 ps is open.
* The first try of r16 and this run differ from the clock tree on; the
  cause was not traced.
* Hold buffers are counted by instance name (``hold`` and a number),
  because the clock-tree stage's repair prints 291 where its database
  holds 2,019.
