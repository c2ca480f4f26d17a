.. ===========================================================================
.. r05_clock_tree_global_route.rst : first clock tree and global route
.. ===========================================================================

============================================
r05: clock tree and global route
============================================

1. What was run
===============

The RTL of commit ``4bc2e24`` was synthesized and placed again, then taken
through the clock tree (``flow/cts.tcl``) and global route
(``flow/global_route.tcl``) with 7 threads, with the stage scripts that
commit ``f3c6845`` holds, except the ``scan_en`` exception of section 3 and
the chain ends of stitching, which came after. Detailed routing was started
and stopped by hand in its first iteration.

2. Result
=========

The figures below are OpenROAD's, with placement or global-route parasitics,
not sign-off figures. Hold at placement is with ideal clocks, before repair.

=============  ==============  ===========  ===========  ===========  ====  ========
Stage          Setup WNS slow  Setup TNS    Hold WNS     Hold WNS     Util  Overflow
               (ps)            (ps)         slow (ps)    fast (ps)
=============  ==============  ===========  ===========  ===========  ====  ========
Placement      +0.2            0            -4.9 (a)     n/a          53%   n/a
Clock tree     +1.1            0            +12.8        +7.4         54%   n/a
Global route   +3.2            0            +13.3        +8.8         54%   0
=============  ==============  ===========  ===========  ===========  ====  ========

(a) Placement gives one hold figure, the worst of the two corners.

The clock reaches the 15,487 registers at 410 to 516 ps (mean 455) at the
slow corner, the 25 SRAM clock pins at 456 to 537 ps (mean 490) and the 40
clock gates at 262 to 325 ps. The tree has 967 leaf buffers and a depth of 8
to 9. ``report_clock_latency`` gives a skew of 181 ps at the slow corner and
130 ps at the fast one, the latest pin being the clock of store bank 6. Hold
repair added 6,376 buffers at the clock tree and 610 at global route, mostly
on SRAM inputs and scan inputs.

Global route used 21.8% of the derated resources (M2 37%, M3 35%, M7 1.5%)
with no overflow on any layer, 1,135,487 um of wire and no antenna violation.

::

    [INFO GRT-0096] Final congestion report:
    Total          7351712       1604907           21.83%             0 /  0 /  0

3. Failures and fixes
=====================

The first clock-tree run stopped at its placement check (DPL-0033) because of
a cell padding setting, which was removed. The router no longer takes
``-bottom_routing_layer`` and ``-top_routing_layer`` (DRT-0509), so the layers
are set when each stage loads its database. Fill stopped with DPL-0050 until
the filler cells of all three threshold flavours were listed.

The flow leaves ``scan_en`` free so that shift paths get hold repair, and its
500 ps input budget made its setup paths the worst at 900 MHz (3,493
endpoints to repair at the clock tree). Sign-off holds ``scan_en`` by case
analysis in both modes, so the stage scripts from the clock tree on set a
setup false path from ``scan_en`` with that reason, and keep its hold checks.
Run again from the same placement, the clock tree then had 421 endpoints to
repair and a slow-corner WNS of +4.5 ps.

Detailed routing reached 40% of its first iteration after 10 minutes with
7,871 violations and 29.8 GB of memory, and was stopped so that it would not
run into the end of the working session. No routed database, DRC count or GDS
exists yet.

4. Next
=======

Route with about 1.5 hours and 30 GB free. Put each SRAM clock pin on an
earlier leaf, or on a buffer of its own, to bring the SRAMs back to the mean
register arrival and cut the hold buffers. The clock gates run 150 to 250 ps
ahead of their registers, which costs margin on the enable paths.
