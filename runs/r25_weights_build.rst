.. ===========================================================================
.. r25_weights_build.rst : the slot-pool and weight mends built from empty
.. ===========================================================================

======================================================
r25: the slot-pool and weight mends built from empty
======================================================

1. Build
========

Run r25 builds ``af9b868`` from a clean clone with an empty build folder
and an empty home folder (``make final``, 3:20:26, 23.2 GB at most). Its
RTL adds to r24's the drain refill of the slot pool with both bank maps in
use (``e5d825a``) and the averaging weights of the commit (``ff35450``),
and its shift constraints time ``scan_en`` (``af9b868``). The flow is
r24's. ``make signoff`` then ran at ``edac7fc``, which changes the
hand-off views and checks but no flow input before them, so it wrote the
hand-off views again and judged this build.

Synthesis gives 107,995 cells, 16,314 flops and 13,719.4 um2 (r24:
107,181 cells, 16,166 flops). The weights add 148 flops and 92 um2 to the
congestion groups. The placed database fills 54.39% of the core (r24:
54.19%). The flow's figures at SS (setup) and FF (hold):

========================  ==========================  ==========================
Stage                     r25                         r24
========================  ==========================  ==========================
Placed                    -8.5 ps setup               n/a
Clock tree                -35.0 / +7.0 ps,            -2.7 / +8.6 ps
                          1,868 hold buffers
Global route              -72.5 / +14.1 ps,           -18.4 / +13.7 ps,
                          416 hold buffers            1,155 hold buffers
Routed                    -58.3 / -2.8 ps, 0 DRC      -7.6 / +6.7 ps, 0 DRC
ECO round 1               -46.3 / +5.9 ps,            -4.7 / +3.8 ps
                          14,436 router violations
ECO round 2               -43.6 / +6.0 ps,            sign-off +6.6 / +4.9 ps
                          6,473 router violations
========================  ==========================  ==========================

2. Where setup is lost
======================

The worst paths after routing are launched or captured behind the tap
``clk_tap_0_0_0_1``, the slow tap of r22 to r24. Its net reaches the
balance delay in front of zone 8 with 114.7 ps of slew after 34.1 ps of
wire, and the launching register of the worst path is clocked at
385.6 ps:

.. code-block:: text

   Startpoint: u_qd/u_table/entry_dirty[2]$_SDFFE_PN0P_
   Endpoint: u_qd/qd_bank[3].u_ram/u_macro
     57.0   264.5 ^ clk_tap_0_0_0_1/Y (BUFx24_ASAP7_75t_SL)
    114.7   298.6 ^ clk_delay_7231445/A (BUFx2_ASAP7_75t_SL)
                 -58.3   slack (VIOLATED)

The macro captures 136 ps ahead of that register, where the plan sets the
SRAM lead at 90 ps. The next endpoints are the descriptor table
(``u_qd/u_table/entry_descriptor``, from the store's station registers
``u_store/station_word`` and ``station_select``, at -37 to -45 ps),
``u_qd/s3_table_descriptor`` and ``u_congestion/s5_excess``, none of them
on the changed logic. The clock-tree stage already ended at -35.0 ps on
the station-to-table path, with its launch at 396.5 ps and its capture at
334.8 ps. The 148 new flops and the changed slot pool moved the placement,
and with it the registers behind that tap.

3. ECO route stopped by DRT-1231
================================

Both ECO rounds' routes stopped on the same pin, which neither round
touched::

    [ERROR DRT-1231] Pin u_sched\/channel\[1\].u_channel\/weight\[1\]\[10\]$_SDFFCE_PN0P_/SE does not have access point

``flow/eco_route.tcl`` opened that pin's net and routed again in the same
session, which ran a first iteration over the whole die and then stayed at
14,436 (round 1) and 6,473 (round 2) violations for the rest of its 64
iterations. In r19 to r24 the first round stopped the same way and the
second round's new session cleared it. Here the second round met the same
pin, so a third round would meet it too. The flop stands in its row one
site east of ``weight[1][7]`` and was not traced further.

4. Sign-off
===========

``make signoff RECORD=`` at ``edac7fc``, from the same folder, in 66
minutes (the hand-off views written again, then the sign-off and the own
checks)::

    SIGNOFF FAIL kauri_qm (not signed off): 24 passed; failed: routing, lvs, parasitics, slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

The failures:

.. code-block:: text

   fail setup/func/SS: -0.04358 ns (at least 0), u_store/station_select[3]$_SDFF_PN0_/QN to
        u_qd/u_table/entry_descriptor[0][217]$_SDFFCE_PN0P_/D; 205 of 34501 endpoints miss, by 4.327 ns in all
   fail opens: 1 of 112408 nets open: net26934 (u_store/bank[5].u_ram/u_macro/wd_in[39] on M4 at
        260.446 60.060 um does not reach place26934/A)
   fail SS: 1 of 112162 loaded nets have no or partial parasitics (unrouted or open?): net26934
   fail exceptions: 1, recorded as 2 (within 0.02)
   fail timed_endpoints: 86638, recorded as 69692 (within 1.39e+03)

The record check compares with r24's ``runs/signoff.csv``, which this run
left as it was. Its exception count and timed endpoints change because the
shift mode no longer holds ``scan_en``. Everything else passes: the bench
(twelve runs), coverage, mutants (29 of 30, survivor 31 as before), gate
simulation on both netlists, equivalence, DRC on 132 windows (no judged
marker), the grid, the static drop (VDD 1.14%, VSS 1.08% at 172.4 mW),
the electrical limits, the clocks, the constraints and the goals. Hold is
+6.0 ps at FF, +15.5 ps at TT and +34.5 ps at SS in both modes.

In the shift mode the worst setup path of the block starts at ``scan_en``,
+8,818.5 ps at SS, into a clock gate's test enable. An OpenROAD session of
the final database with the hand-off SPEF and the shift constraints, one
corner at a time, gives ``scan_en`` +71.3 ps of hold at SS and +15.8 ps at
FF to SE pins, +305.7 and +148.4 ps to clock-gate test enables, and
+9,053.3 ps of setup at FF. No repair was needed for it.

The project's own checks on the final database:

======================  ======  ==============================================
Check                   Result  Figure (r25, final database)
======================  ======  ==============================================
``scan-shift``          pass    eight chains, 16,314 flops (162 s)
``four-state``          pass    RTL and final netlist (69 s)
``layout-targets``,     fail,   54.39% placed, 55.37% final against 53%;
placed and final        fail    SLVT 8.3% placed, 11.5% final
``bus-plan``            fail    segment D4 (store read) -43.6 ps setup
``clock-targets``       fail    skew 166.8 ps (273.2 to 440.0 ps), insertion
                                440.0 ps, clock slew 49.3 ps at SS and 40.7
                                ps at FF, 2,290 hold buffers
``netlist-latency``     pass    7 cycles on the final netlist (797 s)
``handoff-check``       pass    read-backs with the ``scan_en`` arcs, and the
                                views within 5 ps
======================  ======  ==============================================

The routed picture of this build, M4 to M7 from its final GDS (``make
picture-routed``, copied aside), is ``runs/r25_routed.png``.

5. What it decided
==================

The RTL mends of the slot pool and the commit's weight pass the testbench,
coverage and mutants, and the shift constraints time ``scan_en``, but this
build misses setup by 43.6 ps at the ECO's last extraction and its ECO
route leaves router violations, so it is not signed off. The cause of the
setup miss is the slow tap ``clk_tap_0_0_0_1`` of the clock-tree plan,
which is the open clock-tree item of ``signoff/pending``; the cause of the
stalled ECO route is a pin without an access point that the router meets
again in every round. Both need a change of the clock tree or of the ECO
route, built and judged in a run of their own.
