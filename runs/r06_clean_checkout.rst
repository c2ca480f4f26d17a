.. ===========================================================================
.. r06_clean_checkout.rst : continuous integration from a clean checkout
.. ===========================================================================

============================================
r06: continuous integration, clean checkout
============================================

1. What was run
===============

``.ci/run`` was run on a fresh clone of commit ``f3c6845`` with an empty
home folder and a minimal environment, as continuous integration runs it.
The scan shift and four-state simulations were then run on the database that
it stitched (``build/flow/stitch``).

2. Result
=========

``.ci/run`` passed in 16 min 6 s of wall time. Its parts are listed below.

==================================  ==========================================
Part                                Result
==================================  ==========================================
lock, design, bench                 pass, 12 runs, latency 7, mix 1.000,
                                    bank stride 0.572
mutants                             pass, 189 s
synthesis                           100,607 cells
floorplan                           core 425.52 x 142.02 um
global placement                    WNS -32.1 ps before detailed placement
constraint checks, both modes       clean
check_floorplan                     pass, 52.5% of 60,432 um2, chains of
                                    1,935 and 1,936 flops
signoff --early                     sdc, constrained, exceptions and tap
                                    placement pass
==================================  ==========================================

On the stitched database, the scan shift flushed all eight chains with no
mismatch and no unknown bit, and the four-state run passed on the RTL and on
the netlist. Every chain now ends on a flop with a synchronous reset, so
``scan_out`` is known from the reset on (DR-19).

::

    four_state: PASS (rtl pass, netlist pass) in 34 s
    scan_shift: SCAN PASS 8 chains, 2192 shift cycles
