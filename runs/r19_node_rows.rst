.. ===========================================================================
.. r19_node_rows.rst : six-row node registers for the bank maps (DR-21)
.. ===========================================================================

=======================================================
r19: six-row node registers for the bank maps (DR-21)
=======================================================

1. Cause and change
===================

Run r18 left one case of DR-21 open. Three one-bank dequeue bursts on three
banks in a row from a full store (252, then a middle burst, then 252) held
grants for 2 cycles a few times when the middle burst was 68 to 111
dequeues long (0.985 commands per cycle at worst). A trace at a middle
length of 90 showed the cause. Each map's node register held five rows and
took at most two per cycle, so after every drain it refilled over three
cycles, and a map emptied at 1.67 rows per cycle, and at about 1.1 while
both maps shared the drain register. When the third burst began, the two
maps still held 90 and 80 rows. The third bank's nodes had no free map, so
they entered the write buffer, where they stayed because their bank was
read in every cycle. At 12 words the write buffer's grant room ran out.
The committed testbench with the middle lengths of 72, 90 and 108 added
reports on the RTL of ``71610eb``::

    NOTE dequeue bursts of 252 on store bank 2, 90 on bank 3 and 252 on bank 0 from a full store: 594 commands at 0.985 per cycle
    BENCH FAIL edge 73051: dequeue bursts of 252 on store bank 2, 90 on bank 3 and 252 on bank 0 from a full store: grant 403 in cycle 72820, 2 cycles after the one before

Each node register now has a sixth row. A drain takes the first five rows,
and a sixth row left behind moves to the first place, so the register takes
two rows in every cycle, also in the cycle of a drain, and a map empties at
two rows per cycle. A map is then free within 40 cycles of the third burst,
and the write buffer holds at most 8 words. Two commits made the change:

========  =============================================  ==================
Commit    Change                                         Cost
========  =============================================  ==================
ed076bd   node register of six rows per map              16 flops
4a0b0cf   take flags from the drain flag or the fill     none (same
          alone, which keeps the drain flag at the end   function, cycle
          of the row path                                for cycle)
========  =============================================  ==================

The draining of the preferred map alone, tried before, had only moved the
window to middle lengths of 99 to 120. A reload of the drain register in
the write buffer's accept cycle was not tried, because it puts the write
buffer's accept onto the rows' enables.

2. Function
===========

The testbench gained three tests, written from the specification apart from
the RTL: middle bursts of 72, 90 and 108 in the three-bank part of
``test=store_bursts``, ``test=store_room`` (252, 66 and 252 on three banks,
every grant in the cycle after the one before) and ``test=store_refill``
(enqueues into a store bank that holds every free slot). The sweep of the
middle burst was run on copies of the testbench with ``MIDDLE_LENGTHS``
changed, and is not a run of the committed bench:

=================  ==========================  ==========================
Middle burst       Before (``71610eb``)        After (``4a0b0cf``)
=================  ==========================  ==========================
0 to 67            1.000                       1.000
68 to 70           0.998                       1.000
71 to 76           0.988                       1.000
77 to 105          0.985                       1.000
106                0.989                       1.000
107 to 111         0.998                       1.000
112 to 252         1.000                       1.000
=================  ==========================  ==========================

The range 0 to 252 was swept in steps of 6 and 60 to 132 in steps of 1.

``test=store_refill`` found a new open item, DR-26. From a store whose free
slots all lie in one bank, every enqueue writes that bank and every fifth
also reads a free-list node from it, so the single-port bank needs 1.2
accesses per enqueue. The first held grant of such a stream is grant 30,
and 100 enqueues run at 0.868 commands per cycle. Enqueues that follow a
100-dequeue burst on one bank without a pause wait up to 14 cycles, because
the pool runs empty while the free slots are still in a bank map. The test
asserts these figures as bounds, and each bound raised by one fails. The
item stands in ``signoff/pending``.

The sign-off's function checks on ``49cafdd`` (``signoff run ... --only
design,bench,coverage,mutants -j 2``):

===========  ======  =========================================================
Check        Result  Figure
===========  ======  =========================================================
bench        pass    all twelve runs; every store burst at 1.000 per cycle
coverage     pass    100% of lines and branches
mutants      pass    29 of 30 and 20 of 20
===========  ======  =========================================================

The write buffer that counts one word too many survived the RTL change
once the three-bank bursts stopped filling the write buffer, and
``test=store_refill`` catches it again (its first held grant moves to 25).
The one survivor enables channel 3's clock gate in every cycle, which
changes no output, because every gated register then loads its own value.

3. Area
=======

Synthesis gives 107,569 cells and 13,660.9 um2 (run r18: 107,059 cells and
13,611.8 um2). The 16 flops of the node rows cost little, and the rest of
the difference comes from the mapper's timing-driven choices (the pool
alone, mapped on its own, moved by 23 um2). With flops at scan area the
cells fill the fixed core to 53.56% before placement.

A synthesis with ABC's area script (``ABC_AREA=1``) on the RTL of r18 gave
107,764 cells and 326.6 um2 less cell area, about half a point of
utilization. It was not taken further, because the utilization miss is
larger than that.

4. Build
========

Run r19 is a clean clone of ``2b1419d`` with an empty build folder and an
empty home folder, on the thread counts of r14 (``make final handoff``,
3:13:55, 24.0 GB at most). For part of it the host also ran ``.ci/run``,
testbench work and a mutation run, so the stage times are longer than in
r18 (clock tree 22 minutes, global route 38, the first ECO route 45). The
flow's figures at SS:

=====================  ====================  ==================
Stage                  r18 (``366ddb9``)     r19 (``2b1419d``)
=====================  ====================  ==================
Clock tree, setup      +9.1 ps               +2.4 ps
Global route, setup    -13.7 ps              -7.8 ps
Routed, setup / hold   -13.1 / -2.0 ps       -23.9 / -3.6 ps
ECO round 1            12 cells, 150 swaps   35 cells, 18 swaps
Before ECO round 2     +4.8 / +6.4 ps        -1.9 / +2.0 ps
ECO round 2            nothing to mend       8 cells, 49 swaps
Signed off             +4.8 / +6.9 ps        +1.6 / +6.3 ps
Detailed route DRC     0                     0
=====================  ====================  ==================

The worst endpoints of the routed database were in the queue-descriptor
pipeline (``u_qd/s3_table_descriptor[70]``) and the link store
(``u_sched/u_link_store/read_data[9]``, also the worst endpoint of global
route), not in the slot pool, whose RTL is the only change. The ECO's
log::

    eco: round 1, before slow {setup -23.93452112741414 hold 28.151925347909636} fast {setup 278.74314079492837 hold -3.5993985713684755}
    eco: 35 cells new or resized, 18 threshold swaps in place, 75 nets on the new or resized, 50 wires destroyed
    eco: round 2, before slow {setup -1.925792866209885 hold 31.218833198964543} fast {setup 278.73869990281213 hold 1.9577395338711265}
    eco: 8 cells new or resized, 49 threshold swaps in place, 16 nets on the new or resized, 0 wires destroyed

The route of the first ECO round did not converge. It stopped after its 64
iterations with 6,688 markers (2,933 shorts, 2,610 end-of-line keep-outs,
505 spacing, the rest of cut and end-of-line rules), first seen on M2 at
the west edge, and held that count from the fifth iteration on. The second
round's route, which started from that database, ended with none. The
cause was not traced. The final database has no router marker.

5. Sign-off
===========

``make signoff`` at ``6a51c58``, which changes no input of a flow stage,
judged the build without redoing a stage (51:44, 17.3 GB at most), with the
locked limits beside the clone::

    SIGNOFF PASS kauri_qm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +1.6 ps at SS, hold +6.3 ps at FF, +16.4 ps at TT and +31.2 ps at
SS, the worst slew 297.8 ps against 320 ps, the static drop 1.56% (VDD, at
a clock zone buffer) and 1.45% (VSS), and the power 173.3 mW. The
sign-off's clock skew is 78.3 ps and its port skew 47.9 ps at SS against
55.6 ps. DRC ran on 132 of the die's 660 windows. The project's own checks:

======================  ======  ==============================================
Check                   Result  Figure (r19, final database)
======================  ======  ==============================================
``scan-shift``          pass    eight chains of 2,020 or 2,021 flops (149 s)
``four-state``          pass    RTL and final netlist (58 s)
``layout-targets``,     fail,   54.27% placed, 55.38% final against 53%;
placed and final        fail    SLVT 9.8% placed, 14.3% final
``bus-plan``            pass    every segment passes
``clock-targets``       fail    skew 146.1 ps (324.9 to 471.0 ps), insertion
                                471.0 ps, clock slew 49.0 / 42.7 / 40.4 ps at
                                SS, TT, FF, 2,922 hold buffers
``netlist-latency``     pass    7 cycles on the final netlist (715 s)
``handoff-check``       pass    read-backs, and the views within 5 ps
======================  ======  ==============================================

``make signoff`` exits with 2 on the two failing own checks.
``runs/signoff.csv`` holds the figures that ``--record`` wrote. The
picture ``runs/kauri_qm_routed.png`` and the pin tables of
``doc/integration_pins.rst`` are of this build's final database.

Before this run, the layout of r18 passed two more draws of DRC windows
(``signoff run ... --only drc --seed 2`` and ``--seed 3``, 132 windows
each, their overlap not counted), with no marker outside the rules that
stock blocks break too. After the sign-off the layout of r19 passed the
same two draws (1,793 s and 1,744 s at ``-j 3``).

6. What it decided
==================

The six-row node registers close DR-21 for every middle burst that the
sweep tried, at 16 flops. The new tests found DR-26, which stays open, and
brought the write-buffer count mutant back under test. Setup closed with
1.6 ps to spare after two ECO rounds, against 4.8 ps in r18, and utilization
and the clock tree moved little (55.15% to 55.38% final, skew 160.9 to
146.1 ps, insertion 465.4 to 471.0 ps, hold buffers 2,762 to 2,922). Not
checked in this run: the cause of the first ECO route's markers, and the measured tables of
``doc/bus_plan.rst``, which are still run r14's.
