.. ===========================================================================
.. r10_release.rst : release build of 1ef77c8 and aece872
.. ===========================================================================

==============================================
r10: release build, ECO rounds and sign-off
==============================================

1. What was run
===============

A clean clone of ``8b6deb6`` was built with an empty home folder by
``make route`` on 8 threads, on hosts with 2.0 GHz cores, where the stages
took two to three times as long as in run r09. Detailed routing had just
started when the clone was moved to ``aece872``, whose only changes are the
ECO stage (threshold swaps in place, near-limit nets buffered) and 12
threads for detailed routing and the ECO routes. No stage input before the
ECO changed, so make kept the stages through global route, and the build
went on with ``make final`` (detailed route, ECO, finish). A copy of the
build took the routed database through the sign-off with ``ECO_REPAIR=0``
(section 5).

2. Stages
=========

Synthesis, placement, the clock tree and global route repeated the figures
of run r09 exactly (100,183 cells, 7,806 to 1,137 scan links between clock
leaves, 1,806 hold buffers at the tree and 443 at global route, setup
-15.1 ps at SS after global route, hold +35.8 ps at SS and +11.3 ps at FF).
The stage times are listed below.

=====================  ========  ========
Stage                  r09       r10
=====================  ========  ========
Synthesis              3:10      7:54
Floorplan and grid     0:30      1:20
Global placement       5:38      15:08
Stitch and placement   1:56      5:47
Clock tree             12:37     41:58
Global route           20:30     51:05
Detailed route         37:26     1:20:05
ECO, first round       23:00     46:15
ECO, second round      15:24     5:00
Finish                 n/a       10:25
=====================  ========  ========

Detailed routing ran on 12 threads, peaked at 21.5 GB, and ended with no
violation after the seventh iteration (37,087 after the first). Its result
equals that of run r09, which routed on 8 threads: setup -12.5 ps at SS
(TNS -53.7 ps), hold +33.1 ps at SS and +1.9 ps at FF, and 17 slew misses,
the worst 351.2 ps at ``place23711/A``.

3. ECO
======

The first round read the routed database with its extracted parasitics::

    eco: 17 slew and capacitance violations
    eco: 92 pins within 12% of the slew limit
    eco: net21229 buffered by eco_slew1 for 12 loads
    eco: _003484_ is routed again with 3 loads near the slew limit, buffered by eco_slew2
    eco: _003201_ is routed again with 3 loads near the slew limit, buffered by eco_slew3
    eco: _003172_ is routed again with 8 loads near the slew limit, buffered by eco_slew4
    eco: 24 cells new or resized, 48 threshold swaps in place, 53 nets on the new or resized, 43 wires destroyed
    eco_route: 24 work areas, 1332 nets over them routed again
    eco_route: 102602 nets held, 1533 nets to route

Repair inserted 5 buffers on 6 nets for slew, resized 70 cells (50 of them
threshold swaps) and added one hold buffer. The detailed route took 23:24
of the round's route session, at a peak of 17.1 GB, and left no violation.
The second round found nothing to mend and ran no route.

==============================  ==============  ==============  ==============
Figure                          Routed          r09, round 1    r10, round 1
==============================  ==============  ==============  ==============
Setup WNS at SS (ps)            -12.5           -0.5            +1.4
Hold WNS at SS (ps)             +33.1           +33.0           +33.2
Hold WNS at FF (ps)             +1.9            +5.9            +7.0
Slew and load misses            17              0               0
Cells new or resized            n/a             69              24
Nets routed again               n/a             3,316           1,533
Router violations               0               0               0
==============================  ==============  ==============  ==============

Keeping threshold swaps in place cut the touched cells from 69 to 24 and
the rerouted nets by half, and the four nets that were routed again near
the slew limit were buffered first. The first round now meets setup, so no
second round ran. The figures are the flow's own extraction.

4. Sign-off of the routed database
==================================

A copy of the build, at ``1a96ff4``, took the routed database through the
ECO stage with ``ECO_REPAIR=0`` (a file copy), finish and the hand-off
views. The sign-off then ran in three partial runs side by side, one for
the function and logic checks, one for the layout checks and one for the
timing checks, each with ``--only`` and its own ``--out``, because a whole
run on these hosts would not have ended within the session. Together they
cover every check but ``record``. The project's own checks ran beside
them.

The checks of the routed database are listed below, with r08 for
comparison.

=======================  ======  ==========================================  =======================
Check                    Result  Figure or note (r10, routed database)       r08
=======================  ======  ==========================================  =======================
size, design,            pass    100,160 cells                               pass
structure, crossings,
equiv, rtl
bench                    open    14 of 15 runs; the one-bank burst of DR-21  13 of 15
                                 fails
coverage, mutants        open    not run while a bench run fails             not run
gatesim                  open    22 of 24, the same run on both netlists     fail, 22 of 24
goals                    error   the die and macro area goals read figures   pass
                                 of the layout checks, which ran in another
                                 partial run (62,831.6 um2 and 17,483.6
                                 um2, within their bounds); latency 7, mix
                                 1.000
placement, macros,       pass    53.61%, 102,055 cells placed                pass
grid, routing
drc, lvs                 pass    no rule beyond a stock block's              pass
power                    pass    170.8 mW, 136.5 mW of it the SRAMs'         170.8 mW
                                 estimate, 12.5 mW clock
ir                       pass    VDD 0.99% (6.95 mV), VSS 1.14% (7.97 mV);   VDD 1.99%, VSS 2.09%
                                 the pending row fails as no longer needed
corners, parasitics      pass    SS, TT and FF, extracted                    pass
slack                    open    setup -12.5 ps at SS, 11 endpoints          -1.8 ps, 2 endpoints
electrical               open    17 slew pins, worst 351.2 ps                11 pins, 321.4 ps
clocks                   open    clock slew 60.09 ps at TT on 1 pin of       60.1 ps, 2 pins
                                 congestion group 19
sdc, constrained,        pass    hold met everywhere, worst +0.99 ps         pass
exceptions
=======================  ======  ==========================================  =======================

The worst setup path of the routed database runs inside the
queue-descriptor pipeline::

    fail setup/func/SS: -0.012505 ns (at least 0), u_congestion/s6_verdict[1]$_SDFFE_PN0P_/QN
        to u_qd/s3_table_at_least[4]$_SDFF_PN0_/D; 11 of 32849 endpoints miss, by 0.05368 ns in all

The project's own checks on the same database:

======================  ======  ==============================================
Check                   Result  Figure
======================  ======  ==============================================
``scan-shift``          pass    eight chains of 1,936 flops (383 s)
``four-state``          pass    RTL and final netlist
``layout-targets``,     pass,   52.68% placed, 53.61% final against 53%;
placed and final        fail    SLVT 11.7%
``bus-plan``            fail    D4 slew 351.2 ps at ``place23711/A``; the
                                other 17 segments pass, longest hop 150.8 um
``clock-targets``       fail    skew 178.9 ps (259.6 to 438.5 ps, SRAM pins
                                earliest), insertion 438.5 ps, clock slew
                                64.6 / 60.1 / 59.2 ps at SS, TT, FF, all at
                                congestion group 19, 2,249 hold buffers
``netlist-latency``     pass    7 cycles on the final netlist (1,483 s)
``handoff-check``       fail    read-backs pass; at SS the inputs match the
                                block and the outputs are up to 29.6 ps
                                optimistic in hold (``rsp_valid``); TT and FF
                                not ended when this record was written
======================  ======  ==============================================

The early timing views had matched the block on the global-route database
with placement parasitics. With the extracted parasitics the output hold
figures of the model stand up to 29.6 ps after the block's, at
``rsp_valid``, ``cmd7_ready`` and ``scan_out[5]``. The cause was not traced.

5. Sign-off of the final database
=================================

The release build's final database is the first ECO round's. The same
three partial runs and the own checks were started on it at 16:47 and had
reached the following when this record was written.

=======================  ======  ==========================================
Check                    Result  Figure or note (r10, ECO database)
=======================  ======  ==========================================
size, design,            pass
structure, crossings,
equiv
bench, coverage,         open    as on the routed database
mutants, gatesim
placement, grid,         pass
macros, power
lvs                      fail    one short, ``net21249`` to ``net27744``
corners, parasitics      pass
slack                    pass    setup +1.4 ps at SS, hold +5.6 ps at FF,
                                 both modes; the pending row fails as no
                                 longer needed
electrical               pass    no slew or load miss; the pending row fails
                                 as no longer needed
=======================  ======  ==========================================

The short lies at the A1 and A2 pins of ``_139653_`` (AOI211x1), which the
two nets drive. The ECO route routed ``net21249`` again because its wire
crossed a work area, while ``net27744`` was held as fixed metal with its
cell pins disconnected, as the route of held nets requires. The router
therefore saw the A2 pin as free metal and joined it. The router's own
check and the ECO's reports show no violation. The ECO route must keep the
pins of held nets visible to the router, for example by routing again every
net on a cell that a rerouted net reaches.

The own checks on the ECO database gave: ``scan-shift`` pass (331 s),
``four-state`` pass, ``layout-targets`` 52.68% placed and 53.62% final
(SLVT 11.8%), and ``bus-plan`` pass on every segment, with the worst slew of
D4 down from 351.2 ps to 253.4 ps and the longest hop 150.8 um (the table
is in the bus plan, section 7).

6. Not run, open
================

The sign-off was split into partial runs and ``record`` was not run, so
no verdict of a whole run exists for r10, and ``runs/signoff.csv`` keeps
the figures of r08. The clocks, sdc, constrained and exceptions checks of
the ECO database, its DRC, static drop and routing checks, and its clock-targets, netlist-latency and
hand-off checks had not ended when this record was written. The
stages took two to three times as long as in r09, because the hosts'
cores run at 2.0 GHz. The DRC deck ran on 132 of the 660 windows that
``signoff`` draws. No second seed of the netlist latency run was made.
