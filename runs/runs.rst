.. ===========================================================================
.. runs.rst : table of the implementation runs
.. ===========================================================================

=====================
Kauri-QM runs
=====================

1. Run table
============

Every run that decided something is listed below with the stage that it
reached. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on
the typical-only SRAMs and 35 ps of setup uncertainty, with ideal clocks and
wires estimated from placement. Hold is at the fast corner with ideal clocks.
Cell area excludes macros, taps and fill. Figures through the SRAMs are
estimates, because their Liberty view is typical only. Run r05 has
propagated clocks and global-route parasitics, and its hold figure is the
worse of the two corners. Runs r07 and r08 are timed by ``signoff`` with
parasitics extracted from the routed layout (r08's hold is the flow's
figure at FF, since every hold check of the sign-off passes), and their DRC
count is the router's. Their area is what ``report_design_area`` gives for
the final database, macros and taps included. Run r09 gives the flow's
figures of the routed database before its ECO, because its sign-off was cut
off. Run r10 gives the sign-off's figures of its routed database before the
ECO, as in r08 (section 5 of its record). Run r12 gives the sign-off's
figures of its ECO database, whose area is the ECO route's report. Run
r13 gives the flow's figures of its routed database, because its sign-off
had not ended when the table was written. Run r14 gives the sign-off's
figures of its final database, after the ECO. Run r15 gives the flow's
setup figure of its routed database, before the ECO, because the rest was
lost with the machine before its sign-off ended. Run r16 gives the
sign-off's figures of its final database, whose DRC count is the
sign-off's (one marker in the 132 windows that it checked). Run r17 gives
the sign-off's figures of its final database, which are r14's. Run r18
gives the sign-off's figures of its final database, built from the RTL
with the bank maps of DR-21, and run r19 those of its final database with
the six-row node registers, run r20 those of its final database with
the refill from the drain register of DR-26, and run r21 those of its final
database with the SRAM clock tree in taps and half-trunks. Run r22 gives
the sign-off's figures of its final database, built from the RTL with the
spill and refill rules of DR-26, whose hold at FF fails, and run r23 those
of the same build after the ECO stage that reads the constraints after the
SPEF. Run r24 gives the sign-off's figures of main built from an empty
folder at one commit (``d750abd``), which equal r23's. Run r25 gives the
sign-off's figures of its final database, built from the RTL with the
drain refill (``e5d825a``) and the averaging weights (``ff35450``), whose setup at SS
fails; its area is the final stage's report, macros and taps included.
Run r26 gives the flow's figures after the fourth round of the ECO clock
advance on r25's routed database, whose sign-off did not finish. Run r27
gives the sign-off's figures of main built from an empty folder with that
ECO and the listed-net route of the finish stage, whose setup at SS
fails. Run r28 gives the sign-off's figures of the same RTL with the
station registers clocked 90 ps ahead, restarted from r27's placed
database; its area is the final stage's report, macros and taps included.
Run r29 gives the sign-off's figures of main's RTL with the readiness mend
of ``be4ddd7``, built from an empty folder with the station lead and the
finish stage's check of macro pins; its area is the final stage's report.
Run r30 gives the sign-off's figures of main at ``026cc0b``, the same RTL
and flow built again from an empty folder, judged against the bus plan
with segment A2; its area is the final stage's report.

======  ==================  ===========  ===========  =========  =========  ========  ========  =====  ===========  ======
Run     RTL                 NUM_WQ       Stage        WNS (ps)   TNS (ns)   Hold      Overflow  DRC    Cells        Area
                                                                            (ps)                                    (um2)
======  ==================  ===========  ===========  =========  =========  ========  ========  =====  ===========  ======
r01     before ``776a523``  8            synthesis    n/a        n/a        n/a       n/a       n/a    122,385      14,742
r02     ``776a523``         4            synthesis    n/a        n/a        n/a       n/a       n/a    105,610      12,897
r03     before ``776a523``  8            placement    -478.5     -2,688     +6.2      n/a       n/a    122,385      n/a
r04     ``a7c04f0``         4            placement    -1.3       -0.001     +1.7      n/a       n/a    100,626      13,950
r05     ``4bc2e24``         4            global       +3.2       0          +8.8      0         n/a    100,626      n/a
                                         route
r06     ``f3c6845``         4            global       -32.1      n/a        n/a       n/a       n/a    100,607      n/a
                                         placement
r07     ``f3c6845``         4            routed,      -31.2      -0.270     -2.0      0         0      100,626      32,793
                                         sign-off
r08     ``f3c6845``         4            routed,      -1.8       -0.003     +9.3      0         0      100,607      32,268
                                         sign-off
r09     ``c9c5339``         4            routed,      -12.5      -0.054     +1.9      0         0      100,183      n/a
                                         ECO, cut
r10     ``c9c5339``         4            routed,      -12.5      -0.054     +1.9      0         0      100,183      32,355
                                         sign-off
r12     ``c9c5339``         4            ECO route,   +9.0       0          +3.0      0         0      100,183      32,357
                                         sign-off
r13     ``c9c5339``         4            routed       -15.3      -0.066     +2.6      0         0      100,183      32,389
r14     ``c9c5339``         4            final,       +4.8       0          +11.0     0         0      100,183      32,392
                                         sign-off
r15     ``c9c5339``         4            final,       -15.3      n/a        n/a       n/a       n/a    100,183      n/a
                                         cut
r16     ``c9c5339``         4            final,       +2.0       0          +3.7      0         1      100,183      32,158
                                         sign-off
r17     ``c9c5339``         4            final,       +4.8       0          +11.0     0         0      100,183      32,392
                                         sign-off
r18     ``366ddb9``         4            final,       +4.8       0          +6.9      0         0      107,059      n/a
                                         sign-off
r19     ``4a0b0cf``         4            final,       +1.6       0          +6.3      0         0      107,569      n/a
                                         sign-off
r20     ``1e9d625``         4            final,       +1.8       0          +6.1      0         0      107,407      n/a
                                         sign-off
r21     ``1e9d625``         4            final,       +3.4       0          +4.6      0         0      107,407      n/a
                                         sign-off
r22     ``48867e6``         4            final,       +8.5       0          -3.6      0         0      107,181      n/a
                                         sign-off
r23     ``48867e6``         4            final,       +6.6       0          +4.9      0         0      107,181      n/a
                                         sign-off
r24     ``48867e6``         4            final,       +6.6       0          +4.9      0         0      107,181      n/a
                                         sign-off
r25     ``ff35450``         4            final,       -43.6      -4.327     +6.0      0         0      107,995      33,417
                                         sign-off
r26     ``ff35450``         4            ECO, round   -15.1      n/a        +6.4      n/a       0      107,995      33,416
                                         four
r27     ``ff35450``         4            final,       -15.1      -0.347     +6.4      0         0      107,995      33,416
                                         sign-off
r28     ``ff35450``         4            final,       +2.3       0          +6.2      0         0      107,995      33,472
                                         sign-off
r29     ``be4ddd7``         4            final,       +7.5       0          +6.5      0         0      108,238      33,594
                                         sign-off
r30     ``be4ddd7``         4            final,       +7.5       0          +6.5      0         0      108,238      33,594
                                         sign-off
======  ==================  ===========  ===========  =========  =========  ========  ========  =====  ===========  ======

The cell counts are those of the synthesized netlist, ABC's buffers included
(15,801 in r01, 13,227 in r02, 12,570 in r04). The area is the synthesized
cell area with every flop counted at the area of its scan twin (r04), or as
synthesized (r01, r02).

2. Records
==========

The runs that decided something have a record of their own.

* ``r01_first_synthesis.rst``: the first count of cells, and the choice of
  ``NUM_WQ``.
* ``r03_first_placement.rst``: the placed timing of the first netlist, and
  the registered eligibility that followed.
* ``r04_placement.rst``: the placed design after the first round of RTL
  timing fixes.
* ``r05_clock_tree_global_route.rst``: the first clock tree and global
  route, and the detailed route that was stopped.
* ``r06_clean_checkout.rst``: continuous integration from a clean checkout,
  with the scan shift and four-state simulations on its database.
* ``r07_first_full_pass.rst``: the first routed block, its ECO, the whole
  sign-off run and the project's own checks on the final database.
* ``r08_planned_clock_tree.rst``: the locked 3:1 outline, the macro grid,
  the planned clock tree with scan chains ordered by clock leaf, the
  incremental ECO stage, and the whole sign-off run of the routed block.
* ``r09_release_cut.rst``: the first release build, its two ECO rounds,
  and the sign-off that the machine's shutdown cut off.
* ``r10_release.rst``: the release build on slower hosts, the ECO with
  threshold swaps in place and near-limit nets buffered, and the sign-off
  of the routed block.
* ``r11_clock_tree_attempt3.rst``: the third attempt at the clock-tree
  targets, measured at the clock-tree stage.
* ``r12_eco_route.rst``: run r10's first ECO repair routed again with the
  untouched nets' wires kept, which removed the short and the spacing
  errors of the held-net route.
* ``r13_release_candidate.rst``: the first build with the measured-step
  clock tree through routing, and an ECO round that lost setup.
* ``r14_release_run.rst``: the whole ``make signoff`` from a clean clone
  at one commit, the ECO with placement estimates under the extracted
  parasitics, and the sign-off at the release commit.
* ``r15_release_rebuild.rst``: release 1.0 built again from an empty folder,
  which repeated r14 through the final database before its sign-off was cut
  off.
* ``r16_tap_plan.rst``: taps only where a row piece's well lacks one, built
  from a clean clone; utilization 53.29%, but one DRC marker at a clock
  gate and a later clock, so it was not released.
* ``r17_release_commit_build.rst``: release 1.0 built from an empty folder
  at its own commit, which repeated r14 through the sign-off.
* ``r18_bank_maps.rst``: the bank maps of DR-21, their function results,
  and the first build of the new RTL, whose sign-off ends SIGNOFF PASS.
* ``r19_node_rows.rst``: the six-row node registers that close the
  three-bank window of DR-21, the tests that found DR-26, and the build of
  the new RTL, whose sign-off ends SIGNOFF PASS.
* ``r20_map_refill.rst``: the refill of the slot pool from a bank map's
  drain register (DR-26), its tests, and the build of the new RTL, whose
  sign-off fails on two inputs of the SRAM clock trunk over the slew limit.
* ``r21_sram_taps.rst``: the SRAM clock tree in taps and half-trunks, built
  from a clean clone, whose sign-off ends SIGNOFF PASS.
* ``r22_slot_pool_build.rst``: the first build of the DR-26 spill and
  refill rules, whose sign-off fails on hold at FF at a command port
  because the ECO picked its port-budget reference before reading the
  SPEF, and the clock tree that came out later behind one tap.
* ``r23_eco_constraints.rst``: run r22's build carried on from its routed
  database with the ECO that reads the constraints after the SPEF, whose
  sign-off ends SIGNOFF PASS.
* ``r24_clean_build.rst``: main built from an empty folder at one commit,
  whose sign-off ends SIGNOFF PASS with r23's figures, and two changes
  judged at global route and not adopted (the constraints read again at
  global route, and a spread limit for the clock tree's taps).
* ``r25_weights_build.rst``: the slot-pool drain refill and the averaging
  weights of the commit built from an empty folder, whose sign-off fails
  on setup behind the slow clock tap and on a net left open short of a
  store bank's pin (which the route stage, not the ECO route, left open,
  as run r26 found).
* ``r26_eco_clock_advance.rst``: the ECO clock advance in four rounds on
  run r25's routed database, which took setup from -58.3 to -15.1 ps in
  the flow, and the open net traced to the route stage.
* ``r27_clean_build.rst``: main built from an empty folder with that ECO
  and the finish stage's route of the listed open net, whose sign-off
  fails on setup alone (-15.1 ps) and the record.
* ``r28_station_lead.rst``: the bank-group station registers clocked
  90 ps ahead of the other registers, on r27's placed database, judged
  against a 60 ps lead at global route; setup passes at sign-off.
* ``r29_clean_build.rst``: main's RTL with the three mends of function
  since r24, built from an empty folder with the station lead and the
  finish stage's check of macro pins, and its sign-off.
* ``r30_clean_build.rst``: main built again from an empty folder, with
  the bus plan's segment A2 for the arbiter's stage-1 select back to the
  command ports, and its sign-off and bus plan check.
