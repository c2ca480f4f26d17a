.. ===========================================================================
.. r24_clean_build.rst : main built from an empty folder at one commit
.. ===========================================================================

==================================================
r24: main built from an empty folder at one commit
==================================================

1. Build
========

Run r23 signed off a build whose synthesis to routing came from run r22 at
``2b178c0`` and whose ECO stage came from ``d453199``. Run r24 builds main
at ``d750abd`` in one piece: a clean clone with an empty build folder and an
empty home folder, ``make signoff`` (flow, hand-off views, the sign-off with
``--record`` and the project's own checks). The flow took 2:48:20 to the
last hand-off view, the sign-off and own checks another 44 minutes, and the
whole run 3:32:44 with 23.2 GB at most. Global route and detailed route
ran beside the two experiments of section 3, on the same machine, and took
42 and 34 minutes (about 23 and 27 alone).

The figures compared below repeat those of run r22 (to routing) and run
r23 (ECO) exactly. The flow's figures at SS (setup) and FF (hold):

========================  ======================  ==========================
Stage                     r24                     Earlier run
========================  ======================  ==========================
Clock tree                -2.7 / +8.6 ps          r22: -2.7 ps setup
Global route              -18.4 / +13.7 ps,       r22: -18.4 ps,
                          1,155 hold buffers      1,155 hold buffers
Routed                    -7.6 / +6.7 ps, 0 DRC   r22: -7.6 / +6.7 ps
Routed, as the ECO reads  -7.6 / +1.1 ps          r23: -7.6 / +1.1 ps
Before ECO round 2        -4.7 / +3.8 ps          r23: -4.7 / +3.8 ps
========================  ======================  ==========================

2. Sign-off
===========

``make signoff`` at ``d750abd``, from the same folder::

    SIGNOFF PASS kauri_qm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +6.6 ps at SS, hold +4.9 ps at FF, +12.4 ps at TT and +35.0 ps at
SS. The static drop is 1.06%, the power 172.4 mW (136.5 mW in the SRAMs,
13.1 mW in the clock), the sign-off's clock skew 98.4 ps and its port
skew 37.2 ps at SS. DRC ran on 132 of the die's 660 windows with no marker
outside the rules that stock blocks break too. Mutants: 29 of 30 with
survivor 31 (channel 3's clock gate). ``--record`` wrote
``runs/signoff.csv`` with the content that r23 committed, byte for byte.

The project's own checks on the final database:

======================  ======  ==============================================
Check                   Result  Figure (r24, final database)
======================  ======  ==============================================
``scan-shift``          pass    eight chains (102 s)
``four-state``          pass    RTL and final netlist (48 s)
``layout-targets``,     fail,   54.19% placed, 55.28% final against 53%;
placed and final        fail    SLVT 9.9% placed, 13.3% final
``bus-plan``            pass    every segment passes
``clock-targets``       fail    skew 172.1 ps (291.9 to 464.0 ps), insertion
                                464.0 ps, clock slew 44.8 / 40.3 / 38.6 ps at
                                SS, TT, FF, 3,373 hold buffers
``netlist-latency``     pass    7 cycles on the final netlist (686 s)
``handoff-check``       pass    read-backs, and the views within 5 ps
======================  ======  ==============================================

These are r23's figures. The picture, pin tables, integration figures and
bus-plan tables committed with r23 were not made again from r24's
database. The 22 figures that ``--record`` wrote equal r23's, and so do
the others that r23's record and the integration notes give (slack at each
corner, power split, clock and port skew, mean clock arrivals of 363.1,
295.5 and 259.8 ps at SS, TT and FF).

3. Experiments at global route
==============================

Two changes were tried on copies of r24's databases, at three threads, and
judged at global route. Neither was adopted.

**Constraints read again at global route.** ``flow/global_route.tcl``
reads the constraints, which pick the port budgets' reference register,
before any parasitics exist. The change read them again after the
global-route estimate, as the ECO has done since ``d453199``. From r24's
clock-tree database the setup repair was the same to the cell (-18.4 ps
after it), but hold repair found 1,606 endpoints against 1,552, and the
database came out of the stage with 3,805 hold buffers against 3,366 and
33,390 um2 of design area against 33,358. Read on r24's clock-tree
database, the register picked without wires (``u_qd/read_slot[10]``) and
the one picked with placement estimates
(``u_congestion/group_state[25].deviation[9]``) had the same late arrival
at SS to 0.1 ps, so with those estimates the early read did not pick a
reference off the mean, and it does not explain the 568 hold buffers that
r22's global route put on the command data inputs. The re-read at global
route was not traced further. Of the command and result port
registers (names with ``u_port``), 1,168 are clocked behind
``clk_tap_0_0_0_0`` and 89 behind ``clk_tap_0_0_0_1``, the slow tap.

**A spread limit for the taps.** In r24's global-route database three
taps drive 12 or 13 zone branches up to 92 to 106 um away, with 106 to
180 ps of slew at their farthest input, against 37 to 42 ps for the five
taps that drive eight branches within 63 um. The registers behind those
three taps spread 97 to 111 um west to east (half perimeter 231 to 235 um,
against 151 to 178 um). The change cut a tap's group west to east while its
half perimeter exceeded 200 um. It gave 11 taps, 93 zone branches, 794
leaves and 603 balance delays (r24: 8, 78, 691, 452), and -9.9 ps of setup
after the clock-tree stage (r24: -2.7 ps). Cut by count, each wide group
left an eastern piece that was still sparse: two taps drove 10 and 11
branches up to 80 and 91 um away with 117 and 130 ps of slew at global
route. Before repair, global route read -200.2 ps of setup (the same
global-route script on r24's tree: -108.9 ps) and 95 slew misses
(54), on a path from ``u_qd/u_table/entry_dirty[2]`` into the store
bank 3 SRAM. The run was stopped during setup repair.

This is the fourth attempt at the clock-tree targets, and it stays in
``signoff/pending``.

**Where the command inputs' hold buffers come from.** A global route of
r24's clock-tree database without repair, with the constraints as the
flow's global-route stage reads them, shows the three worst hold paths at
FF from the command data inputs (``cmd2_data[64]``, ``cmd0_data[71]``,
``cmd0_data[62]``, +3.3 to +7.0 ps against the stage's margin of 15 ps)
all captured by port registers behind ``clk_tap_0_0_0_1``, at 317.8 to
318.8 ps, while the port budgets' reference register
(``u_qd/read_slot[10]``) is clocked at 269.3 ps and the mean at FF is
274.3 ps. The balance delay in front of the capturing zone took 59.1 ps
with the tap's slew. Of the command and result port registers, 89 are
clocked behind that tap (see the first experiment). The hold buffers of r24's
global route were not traced one by one to these registers.

4. What it decided
==================

Main's RTL and flow build from an empty folder at one commit to the same
layout as r22 and r23, and that build ends SIGNOFF PASS with the figures that the documents carry
from r23. The own checks ``layout-targets`` and ``clock-targets`` fail on
the open items of ``signoff/pending``. After the sign-off, one more draw of
DRC windows (``signoff run ... --only drc --seed 3``, 132 windows, at
``-j 3``, 25 min) passed on this layout, which is r23's, with no marker
outside the rules that stock blocks break too.
