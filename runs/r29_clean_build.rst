.. ===========================================================================
.. r29_clean_build.rst : main's RTL and flow built from a clean folder
.. ===========================================================================

=======================================================================
r29: main built in one piece from a clean folder
=======================================================================

1. What it builds
=================

Run r29 is the first layout of main's RTL with all three mends of function
since run r24: the bank map's drain refill with both maps in use
(``e5d825a``), the averaging weight of the group that the commit updates
(``ff35450``) and the slot pool's readiness when a drain-register node
lands (``be4ddd7``). The flow is main's: ``scan_en`` timed in the shift
mode (``af9b868``, ``f86932f``), the ECO's clock advance (``b724512`` to
``4eddfbe``) and the bank-group station registers 90 ps ahead
(``66af9b1``, run r28).

The build is a clone of main at ``e5d99a6`` with an empty build folder
and an empty home folder, run by ``make signoff`` (with ``--record``) on 8
threads, 12 for detailed routing and the ECO routes, with the locked
limits beside the clone. While the ECO stage ran, the clone was moved to
``147a294``, whose only change to the flow is the finish stage's
``flow/finish.tcl`` and ``flow/reroute.tcl``; the finish stage ran those
files. The make that had started at ``e5d99a6`` still listed
``flow/reroute_nets.txt`` among the finish stage's inputs, so the list
was left in the clone's folder, unread.

2. The finish stage's check of macro pins
=========================================

Runs r25, r27 and r28 each handed the sign-off a net whose wire stopped
short of a pin of store bank 5 (placed MY, its pins facing bank 7's
across the channel), with no violation from the router, and the finish
stage routed again the nets of a list of names. Net names are numbered
by the build, and main's mended RTL is synthesized again, so the list
would have named other nets, or none, in this build. ``147a294`` makes
the finish stage find them: every signal pin of every macro must be
touched by a rectangle of its net's wire on the pin's layer; each net
that is not is routed again, and a pin still not reached stops the stage.
On earlier databases it found net26934 in r27's route database, nothing
in r28's route database and net26712 and net26746 in r28's ECO database
(so the ECO routes had left those two), the nets that those runs'
sign-offs found open; on r28's ECO database it routed the two again with
no violation. In r29 it checked 3,543 macro signal pins and found none
short.

3. Build
========

========================  ==========================  ==========================
Stage                     r29                         r28
========================  ==========================  ==========================
Synthesis                 108,238 cells               107,995 cells
Clock tree                +5.1 / +8.8 ps, 2,231       -0.0 / +5.9 ps, 2,018
                          hold buffers                hold buffers
Global route              -11.2 / +13.8 ps, 849       -6.9 / +14.8 ps, 879
                          hold buffers                hold buffers
Routed                    -27.9 / +7.4 ps, 0 DRC      -17.1 / +3.6 ps, 0 DRC
========================  ==========================  ==========================

Figures are setup at SS and hold at FF, as the stage reports them; r28
took r27's placement. Synthesis ended at 15:56, placement at 16:05, the
clock tree at 16:21 (16 minutes), global route at 17:01 (its setup repair
went from -53.3 ps to +0.1 ps, and the stage's last figure after hold
repair reads -11.2 ps) and routing at 17:39. The routed misses spread
over the congestion pipeline (``s4_group_select[7]`` to
``s5_random_test``, -27.9 ps), the queue-descriptor pipeline and table
(``s2`` to ``s3_table_descriptor``, ``entry_valid`` to a queue-descriptor
bank) and the scheduler's link store.

4. ECO
======

========================  ==========================  ==========================
Round                     r29                         r28
========================  ==========================  ==========================
Routed                    -27.9 / -27.4 ps            -17.1 / +3.6 ps
ECO round 1               +2.0 / -5.9 ps              -8.7 / -4.8 ps
ECO round 2               +3.8 / -9.9 ps              +2.3 / +6.3 ps
ECO round 3               +7.5 / +5.0 ps              nothing to mend
ECO round 4               nothing to mend             not run
========================  ==========================  ==========================

The ECO reads the constraints after the extracted parasitics, so the port
budgets count from the register at the mean clock arrival of the routed
tree; the routed database's hold at FF reads -27.4 ps there, against the
route stage's +7.4 ps, which reads the constraints before the SPEF. Round
1's hold repair found 1,147 endpoints; of the worst endpoints that it
printed at each of its 115 steps, 111 were command-port registers
(``port[N].u_port``), the first ``port[1].u_port/head_class[5]``, and four
were queue-descriptor pipeline registers. Round 1
clocked 10 registers one tree buffer earlier (28.4 to 35.8 ps, for
setup misses of -3.0 to -27.9 ps), inserted 880 hold buffers and touched
910 cells in all; its route stopped once on DRT-1231 (the scan-enable pin
of ``u_store/u_pool/map_rows[0][228]``) and ended in the second attempt.
Round 2 inserted 9 hold buffers, which its placement estimates put at
+5.0 ps; routed, two paths from ``cmd7_data[70]`` into ``port[7].u_port``
read -9.9 and -6.1 ps. Round 3 inserted 4 more and ended at +7.5 /
+5.0 ps; round 4 found nothing to mend. The ECO stage ended at 19:19,
2:58 after the start of the clock-tree stage, and the finish stage at
19:20.

5. Sign-off
===========

``make signoff`` ran the hand-off views (19:20 to 19:28) and the sign-off
with ``--record`` (19:28 to 20:23), with the project's own checks beside
it; the whole run took 4:32 from an empty folder:

.. code-block:: text

   SIGNOFF PASS kauri_qm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed, 1183 s
   PASS  lvs          7 of 7 items passed, 1249 s
   PASS  ir           2 of 2 items passed, 2831 s
   PASS  routing      6 of 6 items passed, 3309 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared

Slack passes in both modes at every corner. At SS in ``func`` the worst
setup path is +7.5 ps, from ``u_sched/holder3_wq[1]`` to the scheduler
link store's ``link_bank[0]`` macro; hold is +6.5 ps at FF
(``cmd7_data[25]`` to ``port[7].u_port/skid_data[25]``), +19.1 ps at TT
and +31.0 ps at SS, and the shift mode's worst setup is +8,704.6 ps at SS
(``scan_en`` to a channel clock gate's test enable). The lock (with the
locked testbench), the bench (15 runs), coverage, mutants (of the 32 drawn, 29
caught, one hung on a reset inversion and two set aside by the rule; the
20 control mutants caught), gate simulation,
equivalence, DRC (0 judged markers in 132 of 660 windows), LVS, routing,
parasitics, the electrical limits, power (173.85 mW at TT), the grid, the
static drop (VDD 1.12%, VSS 1.36%), the macros, the clocks, the
constraints and the goals pass. ``--record`` wrote its 22 figures to
``runs/signoff.csv``, committed with this record.

The project's own checks on the final database:

======================  ======  ==============================================
Check                   Result  Figure (r29, final database)
======================  ======  ==============================================
``scan-shift``          pass    eight chains, 16,314 flops, 2,296 shift
                                cycles (142 s)
``four-state``          pass    RTL and final netlist (66 s)
``layout-targets``,     fail,   54.43% placed, 55.67% final against 53%;
placed and final        fail    SLVT 11.3% placed, 15.0% final
``bus-plan``            fail    every segment passes, D4 (store read)
                                +64.6 ps; one long path group outside the
                                plan, ``u_arbiter/s1_data`` to the ports'
                                ``head_data``
``clock-targets``       fail    skew 169.8 ps (312.3 to 482.2 ps), insertion
                                482.2 ps, clock slew 51.6 ps at SS, 45.2 ps
                                at TT and 43.2 ps at FF, 3,981 hold buffers
``netlist-latency``     pass    7 cycles on the final netlist (873 s)
``handoff-check``       pass    read-backs, and the views within 5 ps
======================  ======  ==============================================

The bus plan's coverage miss is new in r29. The placer put four of the
arbiter's 72 ``s1_data`` registers at x = 144.0 to 160.9 um, east of the
ports' zone (0 to 37.8 um), toward the queue-descriptor pipeline that
they feed; in r28 the same bits stood at 117.2 to 132.3 um. A path from
one of them back to a port's ``head_data`` then spans more than a third
of the core, which no segment of the plan covers. The path meets setup.

The routed picture of this build, M4 to M7 from its final GDS
(``scripts/layout_routed_picture.py``), is ``runs/r29_routed.png``.

6. What it decided
==================

Main's RTL, with the mends of ``e5d825a``, ``ff35450`` and ``be4ddd7``, is laid out from a clean
folder and its sign-off ends SIGNOFF PASS, with setup at +7.5 ps and hold
at +6.5 ps. The finish stage's check of macro pins replaces the list of
net names and found nothing to route again in this build.

Three of the project's own checks fail and stay listed in
``signoff/pending``: utilization (55.67% final), the clock-tree targets
(169.8 ps, 482.2 ps and 3,981 hold buffers) and the bus plan's coverage.
The hold buffers rose by about 1,070 against r28, of which the ECO's 880
at the command-port registers are the most; the tree of this placement
clocks those registers later against the port budgets' reference
register than r28's did, and the cause was not traced further. Holding
the arbiter's registers in the ports' zone needs a placement change and
another build, which was not made.
