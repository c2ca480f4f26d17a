.. ===========================================================================
.. r28_station_lead.rst : the bank-group stations clocked ahead of the registers
.. ===========================================================================

=======================================================================
r28: the bank-group station registers clocked 90 ps ahead
=======================================================================

1. Cause
========

Run r27 missed setup at SS by 15.1 ps after four ECO rounds (-58.3 ps
routed, -72.5 ps at global route). Every failing path of its sign-off
started at a bank-group station register of bank group 3
(``u_store/station_word[3][0]``, before the ECO's clock advance
``u_store/station_select[3]``) and ended at the descriptor table
(``u_qd/u_table/entry_descriptor``), about 250 um west. The data path is
about 1,070 ps of logic and wire at SS: the station word's select, the
length subtraction of the commit and the table's merge.

A probe on r27's global-route database (global-route parasitics, SS) read
the slack at both ends of all 260 station registers. The worst paths out
of them, by bank group:

=========================  =======  ===========  ===========
Registers                  Count    Into (ps)    Out of (ps)
=========================  =======  ===========  ===========
``station_word[0]``        64       +240.3       -18.0
``station_word[1]``        64       +264.1       -8.7
``station_word[2]``        64       +186.6       -20.9
``station_word[3]``        64       +166.1       -54.7
``station_select[0..3]``   4        +356.5       -72.5
=========================  =======  ===========  ===========

The paths into the stations come from the store banks, whose clock leads
the registers by 90 ps, and had at least 166 ps to spare; the paths out of
them carried the whole miss. The worst path's capture register sat behind
the clock tap ``clk_tap_0_0_0_1`` and its launch register behind the east
half of the tree. Of the 60 ps between launch (404.0 ps, late arrival) and
capture (343.6 ps, early arrival), about 10 ps is skew between late
arrivals (the capture zone's registers arrive at 391.6 to 397.9 ps late)
and about 50 ps the difference between the capture pin's late and early
arrival, which the 5% derate each way and the early slews make, less
14.7 ps of reconvergence credit for the shared root and spine.

2. Change
=========

``flow/clock_tree.tcl`` (``66af9b1``) takes the station registers out of
the register tree. Each bank group's 65 stations get eight leaves (BUFx12)
and a station branch (BUFx24); the four station branches hang on the SRAM
taps beside the SRAM branches, and the balance sets them ahead of the
registers by the macros' lead of 90 ps. A clock sink list without station
registers stops the stage; with every station register renamed on a copy
of r27's placed database, the stage stopped with ``clock tree: no
bank-group station registers among the clock sinks``. The first try of
the change matched the names without removing the database's escapes,
found no station, built r27's tree and was stopped at the clock-tree
stage; the guard was added after it.

3. Build
========

Run r28 restarts from r27's placed database: a clone of main at
``66af9b1`` whose build folder holds copies of r27's stages up to
placement (``place``), whose inputs equal r27's by content, and an empty
home folder. ``make signoff RECORD=`` then redid the clock-tree stage,
global route, routing, the ECO, finish, the hand-off views and the
sign-off, on 8 threads (12 for detailed routing and the ECO routes). The
clone built its clock-tree stage from a commit of the same file with
another comment; the lines of code equal ``66af9b1``'s.

Two leads were judged side by side up to global route, in two clones of
the same placed database: 60 ps and 90 ps.

========================  ==========================  ==========================  ==========================
Stage                     Lead 90 ps (r28)            Lead 60 ps (trial)          r27
========================  ==========================  ==========================  ==========================
Clock tree                -0.0 / +5.9 ps, 2,018       -2.0 / +5.9 ps, 1,994       -35.0 / +7.0 ps, 1,868
                          hold buffers                hold buffers                hold buffers
Global route, before      -219.8 ps                   -199.8 ps                   -233.9 ps
repair
Global route, setup       -3.1 ps after 2,000 steps   -28.0 ps after 2,850        -69.3 ps after 2,800
repair                                                steps, stopped              steps
Global route              -6.9 / +14.8 ps, 879                                    -72.5 / +14.1 ps, 416
                          hold buffers                                            hold buffers
Routed                    -17.1 / +3.6 ps, 0 DRC                                  -58.3 / -2.8 ps, 0 DRC
========================  ==========================  ==========================  ==========================

Figures are setup at SS and hold at FF, as the stage reports them. The
60 ps trial's worst path stayed a station path into the descriptor table
at the clock-tree stage (-2.0 ps); with 90 ps no station path is among the
ten worst at any stage after it. The clock-tree stage took 22 minutes,
global route 52 (its hold repair spent most of them on one scan input of
the descriptor table, ``entry_descriptor[1][158]/SI``, that it could not
mend, while it mended the other 1,064 endpoints under its 15 ps margin),
and routing 39.

The routed database's misses are short paths inside the core and the
scheduler's link store, none from a station:

.. code-block:: text

   -17.1  u_qd/read_group[2] to u_qd/rsp_write_data[8]
   -11.9  u_sched/u_link_store/read_value[0] to link_bank[0] macro
    -8.0  u_sched/u_link_store/read_value[0] to link_bank[1] macro
    -7.5  u_sched/holder3_channel[0] to u_sched/u_link_store/staged_first_link[5]

4. ECO
======

The ECO stage took two rounds; the third found nothing to mend and ended
the stage (the flow's own extraction, setup at SS and hold at FF):

========================  ==========================  ==========================
Round                     r28                         r27
========================  ==========================  ==========================
Routed                    -17.1 / +3.6 ps             -58.3 / -2.8 ps
ECO round 1               -8.7 / -4.8 ps              -26.5 / -0.3 ps
ECO round 2               +2.3 / +6.3 ps              -20.5 / +6.4 ps
ECO round 3               nothing to mend             -17.8 / +6.4 ps
ECO round 4               not run                     -15.1 / +6.4 ps
========================  ==========================  ==========================

Round 1 clocked 9 registers one tree buffer earlier and sized 95 cells,
and its route stopped once on DRT-1231 (the scan-enable pin of
``u_sched/channel[6].u_channel/tail[2][1]``) and ended in the second
attempt; its hold repair inserted 9 buffers, and after the route two hold
paths in the scheduler read -4.8 and -3.7 ps at FF. Round 2 clocked 2
more registers earlier, sized 27 cells and inserted 8 hold buffers. The
ECO stage ended at 13:11, 3:01 after the start of the clock-tree stage.

5. Sign-off
===========

The first sign-off, started by hand with ``--record`` on the hand-off
views of this build, found two nets open, ``net26712`` and ``net26746``,
each at store bank 5's ``wd_in`` pin at x = 260.446 um, as ``net26934``
had been in r25 and r27 (the lvs and parasitics checks failed on them
alone; slack had passed). It was stopped; both nets were added to
``flow/reroute_nets.txt`` (``8329302``), and ``make signoff`` redid the
finish stage (the three listed nets routed again with no violation), the
hand-off views and the sign-off, with ``--record``:

.. code-block:: text

   SIGNOFF FAIL kauri_qm (not signed off): 27 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 1 of 7 locked files are missing or changed: tb/kauri_qm_tb.sv

Slack passes in both modes at every corner. At SS in ``func`` the worst
setup path is +2.3 ps, from ``u_sched/u_link_store/read_value[9]`` to
``read_data[8]`` of the scheduler's link store; hold is +6.2 ps at FF,
+15.1 ps at TT and +28.7 ps at SS, and the shift mode's worst setup is
+8,804.5 ps at SS. No station path is among the worst. The bench (twelve
runs), coverage, mutants (29 of 30, survivor 31 as before), gate
simulation, equivalence, DRC, LVS, routing, parasitics, the electrical
limits, the power (173.25 mW), the grid, the static drop (VDD 1.04%, VSS
1.09%), the macros, the clocks, the constraints and the goals pass. The
sign-off took 59 minutes (routing 3,563 s of it). ``--record`` wrote its
22 figures to ``runs/signoff.csv``, committed with this record.

The lock check fails on ``tb/kauri_qm_tb.sv``: the locked testbench now
also runs ``test=store_refill``'s bursts from one port, which
holds one grant for a cycle after a burst of 13 on r28's RTL and on
main's up to ``5945af6``. The clone judged its own commit's testbench, so
that the bench, coverage, mutants and gate simulation could run; main
carries the locked testbench and the mend (``be4ddd7``), which this
layout does not hold.

The project's own checks on the final database:

======================  ======  ==============================================
Check                   Result  Figure (r28, final database)
======================  ======  ==============================================
``scan-shift``          pass    eight chains, 2,296 shift cycles (213 s)
``four-state``          pass    RTL and final netlist (98 s)
``layout-targets``,     fail,   54.39% placed (r27's placement), 55.46% final
placed and final        fail    against 53%; SLVT 8.3% placed, 12.9% final
``bus-plan``            pass    every segment; D4 (store read) +26.8 ps
``clock-targets``       fail    skew 155.4 ps (295.4 to 450.8 ps), insertion
                                450.8 ps, clock slew 52.9 ps at SS, 48.5 ps
                                at TT and 47.9 ps at FF, 2,914 hold buffers
``netlist-latency``     pass    7 cycles on the final netlist (102 s)
``handoff-check``       pass    read-backs, and the views within 5 ps
======================  ======  ==============================================

The routed picture of this build, M4 to M7 from its final GDS
(``scripts/layout_routed_picture.py``), is ``runs/r28_routed.png``.

6. What it decided
==================

The station lead stays: it moved the worst setup path of the block off
the store's stations, and the build meets setup at every corner in both
modes, with D4 of the bus plan at +26.8 ps. It costs about 600 hold
buffers more than r27 (2,914 in all) and 23.9 ps of insertion delay
(450.8 ps), both open targets already, and 0.09 points of final
utilization (55.46%).

The finish stage's list of nets grew to three, all at the mirrored store
bank 5's pins: the route stage stops short of them with no violation.
A build of another placement may leave other such nets.

Main's RTL has the slot pool's readiness mend (``be4ddd7``), which this
layout does not hold, so one build of main from a clean folder and its
sign-off remain to be made.
