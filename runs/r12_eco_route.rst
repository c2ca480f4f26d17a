.. ===========================================================================
.. r12_eco_route.rst : ECO route with kept wires on run r10's repair
.. ===========================================================================

===================================================
r12: ECO route with kept wires, on run r10's repair
===================================================

1. Cause
========

The ECO database of run r10 met setup, hold and the slew limit, but its
sign-off failed LVS on one short and DRC on 312 spacing errors that the
routed database before the ECO did not have::

    fail shorts: 1 shorts: net21249 to net27744
    fail rule/M2.S.6: 74 of 'Min. corner-to-corner spacing between two M2 : 20nm'
    fail rule/M3.S.6: 212 of 'Min. corner-to-corner spacing between two M3 : 20nm'
    fail rule/M4.S.2: 20 of 'Min. horizontal spacing between M4 : 40nm'
    fail rule/M5.S.2: 6 of 'Min. vertical spacing between M5 : 40nm'

The ECO route of r10 held every net that the round had not changed as a
special net, a copy of its wires as special shapes, with its cell pins
disconnected while the router ran. The DEF of the ECO database was compared
with that of the routed database: 1,331 nets had new wires, and 307 of the
312 markers lie within 60 nm of both the wire of such a net and that of a
net that had kept its wire. The router had checked its new wires against
the special copies without the corner and edge spacing rules, and had taken
the disconnected A1 pin of ``_139653_`` (held ``net27744``) for free metal
when it reached A2. Its own check reported neither.

2. Fix
======

``flow/eco_route.tcl`` no longer holds nets. The changed nets and the nets
whose M1 to M3 wires cross a work area lose their wires as before, and every
other net keeps its wires and guides as a regular net. The first trial of
this kept the route session of r10's round 1 otherwise as it was.

The router then assigns tracks to every net and works over the whole die,
as the route stage does, but starts from the kept wires::

    eco_route: 24 work areas, 1332 nets over them opened, 1533 nets to route, 102602 keep their wires
    [INFO DRT-0184] Done with 510587 vertical wires in 16 frboxes and 373276 horizontal wires in 6 frboxes.
    [INFO DRT-0199]   Number of violations = 7865.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 04:07:47, elapsed time = 00:35:15, memory = 19249.71 (MB), peak = 20484.68 (MB)

The first pass left 7,865 violations, where the route stage's first pass
left 37,087, and the fifth left none. Against the DEF of the routed
database, 1,500 nets have new wires: 1,385 of the nets that had lost theirs
and 115 neighbours that had kept theirs. Every other net's wires are
unchanged.

3. What was run
===============

The repaired database of r10's first ECO round (``eco/round1/repaired.odb``,
written by ``flow/eco.tcl`` of ``1a96ff4``) was copied into a build of its
own and routed by the new ``flow/eco_route.tcl`` on 8 threads, then taken
through ``flow/finish.tcl``. The comments of the script were reworded after
the run, and its commands are those of ``82b7c05``. The sign-off ran in two
partial runs side by side (``--only``, own ``--out``): placement, routing,
LVS and DRC, and the timing checks. The second ECO round was not run,
because the first left no miss in its own extraction.

4. Results
==========

The figures of the three databases are listed below. Those of the ECO
databases are the sign-off's where the sign-off ran, and the ECO route's
own extraction otherwise.

==========================  ==================  ==================  ==================
Figure                      r10 routed          r10 ECO (held)      r12 ECO (kept)
==========================  ==================  ==================  ==================
Setup WNS at SS (ps)        -12.5               +1.4                +9.0
Hold WNS at SS (ps)         +33.1               +33.2               +33.1
Hold WNS at FF (ps)         +1.0                +5.6                +3.0
Slew and load misses        17                  0                   0
Router violations           0                   0                   0
LVS                         pass                1 short             pass
DRC                         pass                312 markers         pass
Nets with new wires         n/a                 1,331               1,500
ECO route, wall time        n/a                 23:24 (12 threads)  54:55 (8 threads)
ECO route, peak memory      n/a                 17.1 GB             21.0 GB
==========================  ==================  ==================  ==================

The sign-off's lines for the new ECO database::

    PASS  routing      6 of 6 items passed, 1314 s
    PASS  drc          3 of 3 items passed, 3896 s
    PASS  electrical   13 of 13 items passed, 1260 s
    PASS  slack        36 of 36 items passed, 1264 s
    OPEN  clocks       8 of 10 items passed, 3543 s
            fail slew/func/TT: 60.12 ps (at most 60), u_congestion/group_state[19].deviation[11]$_DFF_P_/CLK; 1 of 15488 pins over

LVS passed every item and failed only on its pending row, which the short
had put there. The DRC ran on 132 of the die's 660 windows, as for r10.
The clock slew miss at TT stands as on the routed database (60.09 ps
there), because the ECO of ``82b7c05`` does not repair the clock tree. The
leaf ``clk_gated_leaf_92038_3``
(``BUFx12_ASAP7_75t_SL``) drives 15 registers of congestion group 19 at up
to 64.6 ps at SS, read in a session of its own on this database with the
ECO route's extraction.

5. Not run
==========

The function checks, power, IR drop, the grid and macro checks, the
hand-off views and the project's own checks were not run on this database,
since the ECO left the cells of r10's round 1 as they were and changed only
wires. The release build of the next run carries the fix through the whole
flow.
