.. ===========================================================================
.. r21_sram_taps.rst : SRAM clock tree in taps and half-trunks
.. ===========================================================================

=================================================
r21: SRAM clock tree in taps and half-trunks
=================================================

1. Cause and change
===================

Run r20 failed the electrical check on two inputs of the SRAM clock trunk::

    fail slew/func/SS: 2 pins over; worst clk_delay_17630094/A 0.3267 ns (at most 0.32), clk_delay_17930097/A 0.3261 ns (at most 0.32)

One BUFx24 (``clk_sram_trunk``, x = 217 um) drove the delay chains of all 25
SRAM branches from x = 60 to 363 um and y = 45 to 117 um. Its loads saw 96
to 327 ps of slew on r20's final database, and the flow's own report of
the clock-tree stage already gave 271.5 ps at ``clk_delay_17630094/A``. The
net was long enough that the router's choice of layers decided the miss:
98 um of it lay on M2 and M3 in r20 and 3 um in r19.

Commit ``d3ba2d7`` changes ``flow/clock_tree.tcl`` only. The SRAM branches
are cut into eight groups of up to four (``tree_sram_tap``), each driven by
a BUFx24 tap at its centre. A west and an east half-trunk buffer drive four
taps each, and the trunk buffer at the root drives the two halves. On
r20's placement the farthest load of any SRAM tree net lies 85 um from its
driver (a half-trunk), against 160 um before. The two added levels take
time that the balance gives back, since every SRAM branch of r20 had three
to eight delays in front of it. The balance converged in four rounds as
before (456 delays against 490 in r20).

2. Build
========

Run r21 is a clean clone of ``d3ba2d7`` with an empty build folder and an
empty home folder, on the thread counts of r14 (``make final handoff``,
2:18:46, 23.3 GB at most). The RTL is that of ``1e9d625``, so synthesis
and placement repeat r20's. The flow's figures at SS:

========================  =======================  ====================
Stage                     r20 (``1e9d625``)        r21 (``d3ba2d7``)
========================  =======================  ====================
Clock tree, setup         +11.3 ps                 +3.4 ps
Worst slew, clock tree    271.5 ps (SRAM trunk)    253.4 ps (data net)
Global route, setup       +27.0 ps                 -40.7 ps
Routed, setup / hold      -26.8 / -8.4 ps          -36.5 / +0.4 ps
ECO round 1               93 cells, 25 swaps       82 cells, 26 swaps
Before ECO round 2        -2.3 / +3.1 ps           -3.7 / +4.0 ps
ECO round 2               28 cells, 9 swaps        15 cells, 8 swaps
Signed off                +1.8 / +6.1 ps           +3.4 / +4.6 ps
Detailed route DRC        0                        0
========================  =======================  ====================

With global-route parasitics the inputs of the SRAM tree see at most
108.1 ps of slew (the trunk buffer's input on the root net), and the taps
and half-trunks 37 to 69 ps. The SRAM clock pins arrive 20 to 25 ps earlier
than in r20 (303.6 to 325.8 ps against 313.7 to 352.4 ps, global route, SS,
without derate), because r20's slow trunk had delayed them beyond the lead
that the balance set. The worst setup path at global route went into
``u_qd/qd_bank[1]`` (-40.7 ps, capture clock 265.4 ps against a launch of
416.2 ps), and the routed block had ten endpoints below zero, four of them
on that macro. The ECO mended them in two rounds.

An SRAM lead of 70 ps in place of 90 ps was judged at global route on r20's
placement (3 threads, so not a repeat of the release thread counts): setup
+7.2 ps in place of -40.7 ps, but 793 hold buffers at global route in place
of 569, which the open hold-buffer and utilization targets cannot take. It
was not adopted.

The first ECO round's route stopped twice on DRT-1231 (no access point for
``u_congestion/group_state[6].u_clock_gate/u_cell/SE`` and
``u_congestion/group_state[8].average[18]$_DFF_P_/SE``), as in r19 and r20.
After the second restart it stalled at 399 markers for 58 iterations of no
work, and the second round's new router session cleared them in four
iterations (2,692, 98, 44, 0).

3. Sign-off
===========

``make signoff`` at ``d3ba2d7`` ran on this build (41 min)::

    SIGNOFF FAIL kauri_qm (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail pending/slew/*: nothing fails under the pending row kauri_qm:electrical:slew/*: remove the row

Every slew and load item passed (worst slew 303.2 ps at SS on a data pin,
``_144321_/A``); only the pending row of r20's miss no longer matched a
miss. Commit ``0b882e8`` drops the row, and ``make signoff`` at ``0b882e8``
judged the same build without redoing a stage.

Setup is +3.4 ps at SS, hold +4.6 ps at FF, +13.4 ps at TT and +32.5 ps at
SS. The static drop is 1.00% on both rails (VDD at a register clock leaf,
VSS at the SRAM branch ``clk_sram_18``), and the power 172.4 mW. The
sign-off's clock skew is 54.3 ps and its port skew 19.3 ps at SS against
55.6 ps. DRC ran on 132 of the die's 660 windows. The project's own checks:

======================  ======  ==============================================
Check                   Result  Figure (r21, final database)
======================  ======  ==============================================
``scan-shift``          pass    eight chains (116 s)
``four-state``          pass    RTL and final netlist (46 s)
``layout-targets``,     fail,   54.16% placed, 55.11% final against 53%;
placed and final        fail    SLVT 10.7% placed, 15.0% final
``bus-plan``            pass    every segment passes
``clock-targets``       fail    skew 130.1 ps (301.1 to 431.2 ps), insertion
                                431.2 ps, clock slew 54.1 / 46.9 / 44.7 ps at
                                SS, TT, FF, 2,506 hold buffers
``netlist-latency``     pass    7 cycles on the final netlist (638 s)
``handoff-check``       pass    read-backs, and the views within 5 ps
======================  ======  ==============================================

``runs/signoff.csv`` holds the figures that ``--record`` wrote. The picture
``runs/kauri_qm_routed.png``, the pin tables of
``doc/integration_pins.rst``, the figures of ``doc/integration.rst`` and the
measured tables of ``doc/bus_plan.rst`` are of this build's final database.

4. What it decided
==================

The SRAM tree in taps and half-trunks removes the trunk's slew miss at its
cause, and the block passes the sign-off again, now with the RTL of DR-26.
The clock-tree targets came out worse than in r20 (skew 111.6 to 130.1 ps,
insertion 418.6 to 431.2 ps, hold buffers 2,382 to 2,506) with the same
register tree. The latest registers (channel 7 of the scheduler) and the
clock slew behind its gate moved with this build's route, and the earliest
SRAM pins now keep the lead that the balance set. After the sign-off the layout of
r21 passed one more draw of DRC windows (``signoff run ... --only drc
--seed 2``, 132 windows, at ``-j 3``), with no marker outside the rules that
stock blocks break too. Not done in this run: a draw with seed 3, and the
flow with the DR-26 change to the slot pool that followed it (``48867e6``).
