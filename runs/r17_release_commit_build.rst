.. ===========================================================================
.. r17_release_commit_build.rst : release 1.0 built at its own commit
.. ===========================================================================

==========================================================
r17: release 1.0 built from an empty folder at ``afd34c4``
==========================================================

1. What was run
===============

Release 1.0 is ``afd34c4``. Run r14 built ``6e4c083`` and judged the build
again at ``afd34c4``, and run r15 rebuilt ``6961dfc`` but lost its
sign-off. Run r17 is a clean clone of ``afd34c4`` itself, with an empty
build folder, an empty home folder and the locked limits beside it, that
ran one ``make signoff`` with the command and thread counts of r14. For
part of the run the host also ran one CI check and two draws of the
sign-off's DRC on run r16's database, on 3 threads.

2. Result
=========

The run repeated r14 stage by stage. The flow's figures matched to the
last printed digit, from global route (setup -32.2 ps at SS) through the
routed database and both ECO rounds::

    eco: round 1, before slow {setup -15.306644901669367 hold 25.082963584250965} fast {setup 255.26059146264512 hold 2.594813263522278}
    eco: 34 cells new or resized, 23 threshold swaps in place, 78 nets on the new or resized, 59 wires destroyed
    eco: round 2, before slow {setup -0.6318279258388364 hold 24.85039961523833} fast {setup 256.47306603268305 hold 5.565548044684742}
    eco: 3 cells new or resized, 9 threshold swaps in place, 12 nets on the new or resized, 0 wires destroyed

``make signoff`` took 2:38:49 of wall time, at a peak of 22.0 GB
(``/usr/bin/time -v``), and exited with 2. The sign-off ended with::

    SIGNOFF OPEN kauri_qm (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check compared the locked limits (2 of 2 items). The figures that
``--record`` wrote are those of ``runs/signoff.csv`` at ``afd34c4``, so the
file did not change (setup +4.774 ps at SS, hold +10.958 ps at FF, 170.78 mW).
The project's own checks gave r14's results.

======================  ======  ==============================================
Check                   Result  Figure (r17, final database)
======================  ======  ==============================================
``scan-shift``          pass    eight chains of 1,936 flops (129 s)
``four-state``          pass    RTL and final netlist (55 s)
``layout-targets``,     pass,   52.68% placed, 53.67% final against 53%;
placed and final        fail    SLVT 7.1% placed, 11.1% final
``bus-plan``            pass    every segment passes
``clock-targets``       fail    skew 128.3 ps (276.0 to 404.3 ps), insertion
                                404.3 ps, clock slew 54.5 / 49.7 / 48.2 ps at
                                SS, TT, FF, 2,898 hold buffers
``netlist-latency``     pass    7 cycles on the final netlist (589 s)
``handoff-check``       pass    read-backs, and the views within 5 ps
======================  ======  ==============================================

Two more draws of DRC windows on the final database (``signoff run ...
--only drc --seed 2`` and ``--seed 3``) passed, with no marker of a
judged rule. With the sign-off's own draw, three draws of 132 of the die's
660 windows were checked; they may overlap, and the whole die was not
checked.

3. What it decided
==================

The release commit builds from an empty folder to r14's database and
sign-off, so the README's figures are those of its own commit. The weakness
that run r16 showed stays: a V1 cut beside a clock gate's own cut can lie
in a window that no draw checked.
