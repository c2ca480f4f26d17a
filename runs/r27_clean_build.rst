.. ===========================================================================
.. r27_clean_build.rst : the ECO clock advance built from empty, open net mended
.. ===========================================================================

=====================================================================
r27: the ECO clock advance built from empty, and the open net mended
=====================================================================

1. Build
========

Run r27 builds main from a clean clone with an empty build folder and an
empty home folder, in one ``make signoff RECORD=``. The clone started at
``4eddfbe``; before its ECO stage ended, it was moved to ``961c89a``,
which adds the listed-net route of the finish stage (section 3) and
changes no input of any stage before it, so the whole run is the build of
``961c89a``. The RTL is r25's (``ff35450``) and the flow through routing
is r25's. On 8 threads (12 for detailed routing and the ECO routes) the
flow reached the routed database in 1:41 and the end of the ECO stage in
3:50. A detailed-route probe on a copy of the routed database (section 2)
shared the host during the first two ECO rounds.

Synthesis gives 107,995 cells, as in r25. Every figure through routing
repeats r25's, and every ECO round repeats r26's, to the last digit. The
flow's figures at SS (setup) and FF (hold):

========================  ==========================  ==========================
Stage                     r27                         Earlier run
========================  ==========================  ==========================
Clock tree                -35.0 / +7.0 ps             r25: -35.0 / +7.0 ps
Global route              -72.5 / +14.1 ps            r25: -72.5 / +14.1 ps
Routed                    -58.3 / -2.8 ps, 0 DRC      r25: -58.3 / -2.8 ps
ECO round 1               -26.5 / -0.3 ps             r26: -26.5 / -0.3 ps
ECO round 2               -20.5 / +6.4 ps             r26: -20.5 / +6.4 ps
ECO round 3               -17.8 / +6.4 ps                        r26: -17.8 / +6.4 ps
ECO round 4               -15.1 / +6.4 ps                        r26: -15.1 / +6.4 ps
========================  ==========================  ==========================

2. The open net
===============

The sign-offs of r25 and r26 found one net open, ``net26934``. It is
driven by ``place26935`` and feeds ``place26934/A`` and ``wd_in[39]`` of
store banks 5 and 7, which face each other across the 8 um channel
between them (bank 5 placed ``MY``, its pin at x = 260.434 to 260.458 um;
bank 7 ``R0``, its pin at 268.458 to 268.482 um, both at y = 60.060 um).
In r27's route database, written as DEF, the net's wire comes down from
M6 through M5 to M4 at x = 260.556 um and runs east on M4 to bank 7's
pin; no shape reaches bank 5's pin, 98 nm to the west, and the route
stage's detailed router reported no violation. The ECO rounds keep that
wire, since no work area lies under it.

On a copy of r27's route database, that net's wire was destroyed and the
detailed router run again (three threads; the net of the scan-enable pin
of ``u_sched/channel[1].u_channel/weight[1][10]`` was opened as well, since
the first try stopped on DRT-1231 there, as the ECO routes do). It ended
with no violation, and the new wire has the M4 segment from bank 5's pin
centre to the via::

    NEW M4 ( 260446 60060 0 ) ( 260556 * )
    NEW M4 ( 260556 60060 ) ( 268470 * 0 )

3. The listed-net route
=======================

``flow/finish.tcl`` now sources ``flow/reroute.tcl``, which opens each net
named in ``flow/reroute_nets.txt`` and runs the detailed router again
before fill; a listed net that the database does not hold stops the stage.
The list holds ``net26934``, with the cause above. Given a list that
names a net which the database lacks, on a copy of r27's route database,
the procedure stopped with ``reroute: listed net net_not_there is not in
the database``. In r27's finish stage the
router opened that net alone, met no DRT-1231, and ended with no
violation (the finish stage took 14 minutes, the routing 5.5 of them); the final DEF holds the M4 wire from 260.446 to
268.470 um, over both pins::

    NEW M4 ( 260446 60060 0 ) ( 268470 * 0 )

4. Sign-off
===========

``make signoff RECORD=`` went on from the flow to the hand-off views, the
sign-off and the project's own checks in the same folder; the sign-off
took 45 minutes::

    SIGNOFF FAIL kauri_qm (not signed off): 23 passed; failed: routing, lvs, parasitics; open: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The routing, lvs and parasitics checks each failed on one item only,
their pending row for the open net of r25, under which nothing failed
any more::

    fail pending/opens: nothing fails under the pending row kauri_qm:lvs:opens: remove the row

The three rows were removed after this run (``ceeb843``). What stays open:

.. code-block:: text

   fail setup/func/SS: -0.015068 ns (at least 0), u_store/station_word[3][0]$_DFFE_PP_/QN to
        u_qd/u_table/entry_descriptor[1][139]$_SDFFCE_PN0P_/D; 66 of 34501 endpoints miss, by 0.3466 ns in all
   fail exceptions: 1, recorded as 2 (within 0.02)
   fail timed_endpoints: 86638, recorded as 69692 (within 1.39e+03)

The record check compares with r24's ``runs/signoff.csv``, which this run
left as it was. The lock check was not applicable in the run, because the
locked limits were not beside the clone; ``signoff run --only lock`` in the
same clone with them beside it then passed (3 of 3). Everything else
passes: the bench (twelve runs), coverage, mutants (29 of 30, survivor 31
as before), gate simulation, equivalence, DRC on 132 windows (no judged
marker), LVS and routing, the grid, the static drop (VDD 1.14%, VSS 1.08%
at 172.35 mW), the electrical limits, the clocks, the constraints and the
goals. Hold is +6.4 ps at FF, +18.3 ps at TT and +29.5 ps at SS in both
modes, and the shift mode's worst setup is +8,817.1 ps at SS.

The project's own checks on the final database:

======================  ======  ==============================================
Check                   Result  Figure (r27, final database)
======================  ======  ==============================================
``scan-shift``          pass    eight chains, 16,314 flops (119 s)
``four-state``          pass    RTL and final netlist (51 s)
``layout-targets``,     fail,   54.39% placed, 55.37% final against 53%;
placed and final        fail    SLVT 8.3% placed, 11.4% final
``bus-plan``            fail    segment D4 (store read) -15.1 ps setup
``clock-targets``       fail    skew 153.0 ps (273.8 to 426.9 ps), insertion
                                426.9 ps, clock slew 49.8 ps at SS and 40.0
                                ps at FF, 2,310 hold buffers
``netlist-latency``     pass    7 cycles on the final netlist (602 s)
``handoff-check``       pass    read-backs, and the views within 5 ps
======================  ======  ==============================================

The skew and insertion delay are lower than r25's (166.8 and 440.0 ps),
since the latest registers of r25 are among those that the ECO clocks one
tree buffer earlier. The routed picture of this build, M4 to M7 from its
final GDS (``scripts/layout_routed_picture.py``), is
``runs/r27_routed.png``.

5. What it decided
==================

The finish stage's route of listed nets stays: it closed the open net
that the route stage had left, with no other change to the layout.

Setup stays open at -15.1 ps. The clock advance of the ECO took the
routed -58.3 ps to -15.1 ps in four rounds, each gaining less than the
one before (32, 6, 3 and 3 ps), and the paths that are left run about
250 um from the store's station registers to the descriptor table, whose
changed nets the sizing estimates from placement. No fifth round of the
same kind was added. The worst paths of the routed database start behind
the clock tap ``clk_tap_0_0_0_1`` (run r25), so a build that mends that
tap's slew before routing, or moves the station registers toward the
table, is the next attempt; neither was tried in this run.
