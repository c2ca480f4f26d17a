.. ===========================================================================
.. r07_first_full_pass.rst : first routed block, ECO and whole sign-off run
.. ===========================================================================

============================================
r07: first full pass to GDS and sign-off
============================================

1. What was run
===============

The RTL of commit ``f3c6845``, which is the frozen RTL, was taken from a
clean checkout of ``51ea0be`` through every stage of ``flow/flow.mk`` with
8 threads: synthesis, floorplan, grid, scan, placement, clock tree, global
route and detailed route. The ECO and finish stages were then run with the
scripts of ``b407345``. The outline of ``d1a33e6`` was checked to give the
same floorplan, whose DEF was byte for byte that of this run, so the
database also follows from the scripts of the later commits. The whole
``signoff`` run and the project's own checks were made by ``make signoff``
on this build, with the stages up to date.

2. Stages
=========

The figures below are OpenROAD's own, with placement, global-route or
extracted parasitics as the stage has them. Setup is at the slow corner,
hold at the worse corner.

=============  ==============  ===========  ===========  ===========  ====  ========  ==========
Stage          Setup WNS slow  Setup TNS    Hold WNS     Hold WNS     Util  Overflow  Router
               (ps)            (ps)         slow (ps)    fast (ps)                    markers
=============  ==============  ===========  ===========  ===========  ====  ========  ==========
Placement      -5.0            n/a          -3.9 (a)     n/a          52%   n/a       n/a
Clock tree     +2.6            0            +11.7        +8.2         54%   n/a       n/a
Global route   -0.9            -0.9         +13.5        +5.5         54%   0         n/a
Routed         -31.2           -270.2       +18.6        -2.0         54%   0         0
=============  ==============  ===========  ===========  ===========  ====  ========  ==========

(a) Placement gives one hold figure, the worst of the two corners.

Synthesis gave 100,626 cells. The clock tree reaches the registers at 356
to 516 ps at the slow corner and the SRAM clock pins up to 541 ps (185 ps
skew in ``report_clock_latency``). Hold repair added 6,797 buffers at the
clock tree and 712 at global route, half of them on scan inputs. Global
route has no overflow on any layer (M2 36%, M3 34%, M7 1.3%).

Detailed routing took 1 h 47 min with 8 threads and a peak of 43.2 GB. Its
first iteration left 37,728 violations, and the tenth none::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 12:52:27, elapsed time = 01:47:12, memory = 38757.63 (MB), peak = 43223.02 (MB)

3. ECO
======

Extracted, the routed block missed setup by 31.2 ps at 26 endpoints, all
from the committed descriptor (``u_qd/s6_merged``) to the staged links of
the link store, where the launching clock arrives 72 ps after the capturing
one. Hold missed by 2.0 ps at the fast corner on a scan input, and 36 pins
on four long nets of placement buffers missed the 320 ps slew limit (worst
390 ps), which the global-route estimate had not shown.

The ECO stage failed three times before it ran through:

* ``repair_timing`` stopped in rebuffering with RSZ-0074 ("Failed to build
  tree from global routes ... found route to 1 pins, expected 4"), and with
  placement estimates in place of the global routes it crashed in
  ``GlobalRouter::getPinGridPositions``. A database read from disk has no
  global routes in the router. The stage now routes globally first and
  mends setup by threshold swaps and sizing alone.
* The router of the mended nets was killed by the kernel at 49 GB, in the
  same session as the extracted parasitics of both corners. It now runs in
  ``flow/eco_route.tcl`` from a saved database.

With the repair on, its first session buffered the four long nets (3
buffers), resized 127 cells for setup (WNS +10.2 ps with a 10 ps margin) and
added 12 hold buffers (+5.1 ps), 134 cells in all. The detailed route of
the nets on those cells, from a fresh session, then worked on the whole
block (1,627,905 markers at 30% of its first pass) and grew past 48 GB, and
was stopped. The repair is therefore off by default (``ECO_REPAIR``), the
routed database goes to the finish stage unchanged, and its misses stand in
``signoff/pending``.

Written back after extraction, the unchanged database lost 22 wires in its
GDS and gave thousands of DRC markers (M2.S.6, M3.S.6, V1.M2.EN.2) in a
first sign-off run. The ECO now copies the routed database as a file when
it changes nothing, and the final DEF is then byte for byte the one that
the finish stage writes from the routed database.

4. Sign-off
===========

``make signoff`` ran ``signoff run signoff/kauri_qm.toml --record`` on
the final database, both modes (``func``, ``shift``) at SS, TT and FF.
It ended ``SIGNOFF FAIL kauri_qm (not signed off): 24 passed;
failed: ir, clocks; open: slack, electrical``. The ir and clocks misses were
not yet listed when the run started. They now stand in ``signoff/pending``
with their figures, so every miss of the run is listed. The run wrote 15
figures to ``runs/signoff.csv`` (power 171.1 mW, wire 937,000 um, cell area
14,965 um2). The checks are listed below.

=======================  ======  ==================================================
Check                    Result  Figure or note
=======================  ======  ==================================================
lock                     pass    the locked limits are included unchanged
size                     pass    100,626 cells, under 1.5 times the planned size
design, bench            pass    twelve runs, latency 7, mix 1.000
coverage                 pass    lines 99.3%, branches 99.3%
mutants                  pass    28 of 30 and 20 of 20
gatesim                  pass    synthesized and final netlists, four starts
equiv, rtl               pass    final netlist proved equal (scan_en = 0)
structure, crossings     pass
placement, macros, grid  pass    23 macros
antenna                  n/a     the kit has no antenna rules
drc                      pass    129 of 645 windows, no rule beyond a stock block's
lvs                      pass    every pin on its net (the kit has no LVS deck)
power                    pass    workload activity, SRAM power as specified
ir                       fail    VDD 2.54%, VSS 2.49% (limit 2%), pending
corners, parasitics      pass    SS, TT and FF, extracted
slack                    open    setup -31.2 ps SS, hold -2.0 ps FF, pending
electrical               open    slew on 36 pins, worst 390 ps, pending
clocks                   fail    clock slew 85.7 ps at TT on 21 pins, pending
sdc, constrained,        pass
exceptions
routing                  pass    0 router markers, every net routed
goals                    pass    latency 7, mix 1.000, macro area
record                   n/a     15 figures written to runs/signoff.csv
=======================  ======  ==================================================

The worst setup path at SS, from the sign-off report::

    -0.031241 ns  u_qd/s6_merged[33]$_SDFF_PN0_/QN to
                  u_sched/u_link_store/staged_second_link[5]$_SDFF_PN0_/D
                  26 of 32847 endpoints miss, by 0.2702 ns in all

The hold misses are one path from ``scan_in[4]`` to a scan input of the
scheduler (-2.0 ps at FF, -1.5 ps at TT), and the slew misses lie on four
nets of placement buffers with fanouts of 19 to 24 over about 80 um. The
congestion-group endpoints have +34.0 ps at SS (DR-13).

5. The project's own checks
===========================

The same ``make signoff`` ran the project's own checks on the final
database. Their lines in ``build/signoff/summary.txt`` are listed below.

======================  ======  ==========================================
Check                   Result  Figure
======================  ======  ==========================================
``scan-shift``          pass    eight chains of 1,935 and 1,936 flops
                                flushed on the final netlist (195 s)
``four-state``          pass    no control output unknown after reset, RTL
                                and final netlist
``layout-targets``,     fail    utilization 52.50% placed and 54.26% final
placed and final                against 52%; SLVT 10.5% and 10.3%; east
                                zone density 47.8% and 50.5%
``bus-plan``            fail    17 of 18 segments pass; C1 (scheduler
                                appends) -31.2 ps; longest hop 176.0 um
``netlist-latency``     pass    7 cycles on the final netlist, as planned
======================  ======  ==========================================

6. Not run, open
================

The ECO repair could not be routed within the machine's memory, so the
routed block keeps its setup, hold and slew misses. The DRC deck ran on 129
of the die's 645 windows, as ``signoff`` draws them. The SRAMs are black
boxes with typical-only timing, so every path through them, the power and
the IR drop are estimates. No second seed of the netlist latency run was
made.
