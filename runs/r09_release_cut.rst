.. ===========================================================================
.. r09_release_cut.rst : first release run, cut off during sign-off
.. ===========================================================================

================================================
r09: first release run, cut off during sign-off
================================================

1. What was run
===============

A clean clone of ``8b6deb6`` was built by ``make signoff`` with
``--record``, 8 threads and an empty home folder: synthesis to GDS with two
ECO rounds, the hand-off views, then ``signoff`` and the project's own
checks. The commit carries the M8 pitch of 10.8 um and the M7 straps over
the group-configuration macro, the abstract obstructed over the whole die,
the second ECO round, and gated leaves of at most 20 registers. The machine
was shut down while the sign-off ran, and its build folder was lost with
it. The figures below are those that the stages and the checks
had printed by then. Run r10 rebuilt the same commit (section 5).

2. Stages
=========

The figures are OpenROAD's own, with the parasitics that each stage has.
Setup is at SS, hold at SS and FF.

=============  ============  ==========  ===========  ===========  ======  ========  ==========
Stage          Setup WNS     Setup TNS   Hold WNS     Hold WNS     Util    Overflow  Router
               SS (ps)       (ps)        SS (ps)      FF (ps)                        markers
=============  ============  ==========  ===========  ===========  ======  ========  ==========
Placement      -2.84         n/a         n/a          n/a          52.7%   n/a       n/a
Clock tree     +18.0         0           +18.4        +6.1         53%     n/a       n/a
Global route   -15.1         -42         +35.8        +11.3        54%     0         n/a
Routed         -12.5         -53.7       +33.1        +1.9         n/a     0         0
ECO round 1    -0.5          n/a         +33.0        +5.9         n/a     0         0
ECO round 2    +0.1          0           +33.0        +5.9         53.62%  0         0
=============  ============  ==========  ===========  ===========  ======  ========  ==========

Synthesis gave 100,183 cells. The clock tree stage built 666 leaves, 78
zone branches, 16 gate branches and 25 SRAM drivers with 552 delay buffers,
cut the scan links between clock leaves from 7,806 to 1,137, and added
1,806 hold buffers. Global route added 443 more. Its worst path ran from
``u_qd/u_table/entry_valid`` through a chain of 12 RVT cells to the write
data of ``qd_bank[1]``, whose clock arrived 160 ps ahead of the launching
register (411.8 ps against 252.0 ps), where the tree plans 90 ps. Detailed
routing took 37:26 with a peak of 20.7 GB and left 17 slew and load misses,
the worst 351.2 ps.

3. ECO rounds
=============

Both rounds ran on the routed database with every untouched net held.

=============================  ==============  ==============
Figure                         Round 1         Round 2
=============================  ==============  ==============
Repair time                    4:41            3:58
Cells added or resized         69              37
Of them threshold swaps        50              25
Halfway slew buffers           1 (12 loads)    1 (5 loads)
Work areas, nets routed again  69, 3,316       n/a
Route time, peak memory        18:16, 17.9 GB  11:26, 15.3 GB
Router violations after        0               0
Setup WNS at SS after (ps)     -0.5            +0.1
Hold WNS at FF after (ps)      +5.9            +5.9
Slew and load misses after     0               4
=============================  ==============  ==============

The second round broke the slew limit on four loads of one net, which it had
routed again because a cell on it was resized::

    _167770_/A1   320.00   320.65   -0.65 (VIOLATED)
    _166712_/A1   320.00   320.53   -0.53 (VIOLATED)
    _166419_/A1   320.00   320.46   -0.46 (VIOLATED)
    _166976_/A1   320.00   320.11   -0.11 (VIOLATED)

The net (``net21969``, a placement buffer of 18 loads over 112 um) had met
the limit before the round. Its new route took a detour around the held
nets, and the 5% slew margin of the repair did not cover it (r08 measured a
rise of 11.2% on one such net). Every threshold swap had also cost a
reroute of its nets, although the kit's LVT, RVT and SLVT cells have the same
outline and pins.

4. Checks reached
=================

=======================  ======  ============================================
Check                    Result  Figure or note
=======================  ======  ============================================
size, structure,         pass
design, crossings,
equiv, grid
bench, coverage,         open    the one-bank burst run of DR-21 fails
mutants
gatesim                  open    22 of 24, the same run on both netlists
``scan-shift``           pass    eight chains (73 s)
``four-state``           pass    RTL and final netlist
``layout-targets``,      pass,   52.68% placed, 53.62% final against 53%;
placed and final         fail    SLVT 11.8%
``bus-plan``             fail    segment D4 slew 320.65 ps at ``_167770_/A1``,
                                 one of 18 segments; the others pass
=======================  ======  ============================================

The rest of the sign-off (timing, electrical, clocks, power, static drop,
DRC and LVS), ``clock-targets``, ``netlist-latency`` and ``handoff-check``
had not ended.

5. Fixes taken into the next run
================================

The ECO stage now leaves threshold swaps in place with their wires, and
buffers halfway every net that it routes again when one of its loads was
within 12% of the slew limit before the round (``flow/eco.tcl``).
