.. ===========================================================================
.. r30_clean_build.rst : main built from a clean folder with the planned
..                       stage-1 select of the grant readiness bus
.. ===========================================================================

=======================================================================
r30: main built from a clean folder, bus plan with segment A2
=======================================================================

1. What it builds
=================

Run r30 builds main at ``026cc0b`` from a clean folder. Its RTL,
constraints and flow are those of run r29 (RTL ``be4ddd7``, flow
``e5d99a6`` with the finish stage of ``147a294``); ``026cc0b`` changes
the bus plan's segment table, which only ``make bus-plan`` reads, and
documents. The build is a clone of main at ``026cc0b`` with an empty
build folder and an empty home folder, run by ``make signoff`` (with
``--record``) on 8 threads, 12 for detailed routing and the ECO routes,
with the locked limits beside the clone. Nothing in the clone was changed
while it ran.

2. The bus plan's stage-1 select
================================

The coverage trace of run r29 found one group of register paths longer
than a third of the core that no segment held: ``u_arbiter/s1_data`` to
the command ports' ``head_data``. On r29's final database the worst of
them runs from ``u_arbiter/s1_data[71]`` (an opcode bit) through the
queue-descriptor pipeline's stage-1 decode of the pick, the channel
scheduler's select of its two registered eligibility answers
(``eligible = pick_here ? pop_eligible : idle_eligible``), the arbiter's
eligibility and round-robin grant and the pop of port 5 into
``port[5].u_port/head_data[3]``, with +35.7 ps of setup at SS. The same
stage-1 registers select the slot pool's two readiness answers
(``s1_slot_reserved``), and run r13's trace found that group. This is
the grant readiness bus's stage-1 select, which the specification
describes (sections 4.4 and 4.5); the stage-1 registers also feed the
queue-descriptor pipeline, whose pull put four of them at x = 144.0 to
160.9 um in r29. ``026cc0b`` plans it as segment A2, every path from the
arbiter's registers to the command ports (scope ``all``, M2 to M7,
180 um). Run on r29's final database with r29's SPEF, the check ended
PASS, with A2 at 1,282 paths, +9.5 ps, a longest hop of 118.6 um and no
group outside the plan.

3. Build
========

Each stage's database is the same, byte for byte, as run r29's: the
clock-tree, global-route and routed databases, the repaired database of
each of the three ECO rounds that mended something (round 4 found nothing
to mend, as in r29) and the final database and netlist (compared with
``cmp``). The stage reports are r29's: synthesis 108,238 cells, clock
tree +5.1 / +8.8 ps, global route -11.2 / +13.8 ps, routed -27.9 / +7.4 ps
with 0 DRC, ECO rounds +2.0 / -5.9, +3.8 / -9.9 and +7.5 / +5.0 ps (setup
at SS and hold at FF as each stage reports them; ``runs/r29_clean_build.rst``,
sections 3 and 4, gives the paths). The final GDS differs only in the
date of its header, and its routed picture, M4 to M7
(``scripts/layout_routed_picture.py``), is the same file as
``runs/r29_routed.png``.

Synthesis ended at 21:33, placement at 21:42, the clock tree at 21:57,
global route at 22:26, routing at 22:57, the ECO rounds at 23:33, 23:54,
00:16 and 00:20, the final stage at 00:21 and the hand-off views at
00:26, 2:57 from the start of the run (r29: 3:36).

4. Sign-off
===========

``make signoff`` ran the sign-off with ``--record`` from 00:26 to 01:10,
with the project's own checks beside it; the whole run took 3:41 from an
empty folder:

.. code-block:: text

   SIGNOFF PASS kauri_qm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed, 945 s
   PASS  ir           2 of 2 items passed, 2163 s
   PASS  routing      6 of 6 items passed, 2612 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared

Every figure of the sign-off is r29's. At SS in ``func`` the worst setup
path is +7.5 ps, from ``u_sched/holder3_wq[1]`` to the scheduler link
store's ``link_bank[0]`` macro; hold is +6.5 ps at FF (``cmd7_data[25]``
to ``port[7].u_port/skid_data[25]``), +19.1 ps at TT and +31.0 ps at SS,
and the shift mode's worst setup is +8,704.6 ps at SS (``scan_en`` to a
channel clock gate's test enable). Power is 173.9 mW at TT, the static
drop 1.12% on VDD and 1.36% on VSS, and DRC finds 0 judged markers in
132 of 660 windows. ``--record`` wrote the same 22 figures that
``runs/signoff.csv`` held from r29, so the file is unchanged. The
mutants differ in one outcome: of the 32 drawn, two were set aside by
the rule (13 and 17) and all 30 others were caught, where in r29 mutant
15 (``u_reset.core_rst_n`` inverted) hung; the 20 control mutants were
caught.

The project's own checks on the final database:

======================  ======  ==============================================
Check                   Result  Figure (r30, final database)
======================  ======  ==============================================
``scan-shift``          pass    eight chains, 2,296 shift cycles (102 s)
``four-state``          pass    RTL and final netlist (47 s)
``layout-targets``,     fail,   54.43% placed, 55.67% final against 53%;
placed and final        fail    SLVT 11.3% placed, 15.0% final
``bus-plan``            pass    19 segments pass, the least setup slack
                                +9.5 ps (A2); each of the 11,405 register
                                paths longer than a third of the core
                                belongs to a segment
``clock-targets``       fail    skew 169.8 ps (312.3 to 482.2 ps), insertion
                                482.2 ps, clock slew 51.6 ps at SS, 45.2 ps
                                at TT and 43.2 ps at FF, 3,981 hold buffers
``netlist-latency``     pass    7 cycles on the final netlist (640 s)
``handoff-check``       pass    read-backs, and the views within 5 ps
======================  ======  ==============================================

``make signoff`` exits non-zero because two of its own checks fail.

The bus plan's segment A2 holds 1,282 paths, with a worst setup slack of
+9.5 ps, a worst slew of 196.8 ps against 320 ps, 91.7% of its wire on
M2 to M4 and a longest hop of 118.6 um against 180 um. Four of the
arbiter's 72 ``s1_data`` registers stand at x = 144.0 to 160.9 um, as in
r29, and their paths back to the command ports are now planned.

5. What it decided
==================

Main at ``026cc0b`` is laid out from a clean folder, its sign-off ends
SIGNOFF PASS, and ``make bus-plan`` passes on its final database: every
segment meets setup, slew, layers and spacing, and no register path
longer than a third of the core lies outside the plan. The layout and
every figure of the sign-off repeat r29's, so the flow repeats from an
empty folder at 8 threads (12 for routing).

Two of the project's own checks fail and stay listed in
``signoff/pending``: utilization (55.67% final) and the clock-tree
targets (169.8 ps, 482.2 ps and 3,981 hold buffers).
