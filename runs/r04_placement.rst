.. ===========================================================================
.. r04_placement.rst : placed design after the first timing round
.. ===========================================================================

====================================
r04: placement after timing round 1
====================================

1. What was run
===============

The RTL of commit ``a7c04f0`` (``NUM_WQ = 4``) was synthesized and placed
with the flow of commit ``7c63709`` (``make place``, 8 threads). Synthesis
took 213 s, floorplan and grid 33 s, and scan swap to detailed placement
459 s.

2. Result
=========

The outline is 3:1. The core is sized at 52% from 13,950 um2 of cells (flops
counted as their scan twins) and 17,484 um2 of macros, which gives a core of
425.63 x 142.02 um. The figures below are from the placed database.

==============================  ==========================
Figure                          Value
==============================  ==========================
Placed utilization              52.5% of 60,448 um2
Cells (no taps, no macros)      97,456
Scan flops                      15,487 in 8 chains of
                                1,935 and 1,936
Threshold flavours              LVT 25,981, RVT 61,973,
                                SLVT 9,502 (9.8%)
Setup WNS, slow corner          -1.3 ps
Setup TNS                       -1.3 ps, one endpoint
Hold WNS, fast, ideal clocks    +1.7 ps
Endpoints within 56 ps          1,940
==============================  ==========================

The one failing endpoint is a write-back of the queue-descriptor table into
bank 2 (``u_qd/u_table/entry_queue`` to ``qd_bank[2].u_ram/u_macro/wd_in``).
The next groups start at the commit-stage append register into the
scheduler's staged link write (+0.9 ps) and at the store's station select
into the table's descriptor entries (+2.0 ps, 161 endpoints).

The congestion path of DR-13 has margin at placement. Its worst slacks are
+109 ps into stage 5 (``s4_group_select`` to ``s5_excess``), +172 ps into the
verdict register (``s5_config_word`` to ``s6_verdict``) and +133 ps into the
group state (``s7_enqueue`` to ``group_state[27].deviation``).

The placed WNS is within 5% of the period (no worse than -56 ps), the target
for placement. The clock tree, hold repair and routing will take part of this
margin, since 1,940 endpoints lie within 56 ps.

3. Not checked
==============

Clocks are ideal, so skew and the SRAMs' clock arrival are not in these
figures. Hold at the fast corner is with ideal clocks and before hold repair.
The bus plan's repeater spacing is not placed yet.
