.. ===========================================================================
.. integration.rst : placing and timing the block in the chip
.. ===========================================================================

=============================
Kauri-QM integration notes
=============================

Kauri-QM is one flat hard block between the portal network on the west and
the dispatch network on the east. It takes commands on eight west ports and
delivers results on eight east channel ports and one response port, runs from
one clock at 900 MHz, and has its own clock tree and power grid up to M9.
This document gives what the top needs to place, supply, clock and time it.
The die is 434.16 x 144.72 um. The pin and strap tables
(``doc/integration_pins.rst``) are generated from the final database of run
r10, which is its ECO database. The other figures also come from run r10
and name the database that gave them. That is the ECO database, or the
routed database before the ECO where the sign-off of the ECO database did
not finish.

1. Views
========

``make handoff`` writes the views below into ``build/flow/handoff/`` from the
final database, and ``make handoff-check`` reads each of them back with the
tool that the top uses and fails on any fault. Its parts are
``handoff-check-abstract``, ``handoff-check-netlist``, ``handoff-check-gds``
and ``handoff-timing``.

=====================  ================================  ==========================================  =====================
View                   File                              Content                                     Read back by
=====================  ================================  ==========================================  =====================
Layout                 ``kauri_qm.gds``                  the final layout; the SRAMs are empty       KLayout
                                                         cells, because the kit's fake SRAMs have
                                                         no layout
Netlist                ``kauri_qm.v``                    final netlist without taps and fillers      Yosys
Abstract               ``kauri_qm.lef``                  pins, obstructions on M1 to M7, supply      OpenROAD
                                                         pins on M9
Timing models          ``kauri_qm_slow.lib``,            the late view of each corner, for max       OpenROAD
                       ``kauri_qm_typical.lib``,         analysis (section 8)
                       ``kauri_qm_fast.lib``
Early timing models    ``kauri_qm_slow_early.lib``,      the early view of each corner, for min      OpenROAD, with the
                       ``kauri_qm_typical_early.lib``,   analysis, read beside the late one          late view
                       ``kauri_qm_fast_early.lib``
Parasitics             ``kauri_qm_slow.spef``,           extracted from the final layout             OpenROAD, with the
                       ``kauri_qm_typical.spef``,                                                    final database
                       ``kauri_qm_fast.spef``
Constraints            ``kauri_qm_func.sdc``,            the constraints of both modes as signed     OpenROAD, ``func``
                       ``kauri_qm_shift.sdc``            off                                         with the final
                                                                                                     database, ``shift``
                                                                                                     with the model
=====================  ================================  ==========================================  =====================

The read-back checks the following. The abstract is a block whose every pin
of the interface lies on its planned edge and layer, in the planned order,
with the M1 to M7 obstructions over the whole block and the supply pins on M9
only. Each timing model holds every pin with its direction, a setup and a
hold arc from ``clk`` on every input but ``scan_en``, a clock-to-output arc
on every output, the insertion delay arcs of ``clk``, and its corner's
voltage. The netlist passes Yosys's hierarchy check against the kit's
Liberty, has the abstract's ports and holds the 23 macros. The GDS has one
top cell of the abstract's size, a label on a pin shape inside every pin of
the abstract, no empty cell but the SRAMs, and the 23 macros. The parasitics
and the functional constraints are read with the final database, which then
gives the sign-off figures again (on the ECO database of run r10, setup
+1.42 ps and hold +33.16 ps at SS, and hold +5.58 ps at FF). The early
views are read, together with the late ones, by the timing comparison of
section 8.2 only. ``tests/cases/handoff_broken_views.py`` writes views with
faults, on which the first three parts fail, and
``tests/cases/handoff_timing_optimistic`` holds port times on which the
comparison of section 8.2 fails.

The kit has one set of extraction rules, so the three parasitics files hold
one extraction under three names.

2. Outline and pins
===================

2.1 Outline and layers
----------------------

The block's origin is the south-west corner of its die, and every edge is
flush with the die. Signals route on M1 to M7 inside the block, and the
abstract obstructs M1 to M7 over the whole block, so the top routes no signal
across it. M8 and M9 carry the block's power mesh and are left to the top's
mesh (section 3).

2.2 Pins
--------

Command pins are on the west edge, port 0 at the north end. Channel pins are
on the east edge, channel 0 at the north end, with the response port south of
channel 7. Within a port the pins run from valid and ready down to data bit
0, alternating between M4 and M6. ``clk``, ``rst_n``, ``scan_en`` and the
scan pins are on the north edge, ``clk`` on M7 near the middle, and each
chain's ``scan_in`` and ``scan_out`` above the eighth of the core that the
chain serves. Every pin is 0.2 um deep and as wide as its layer's wire. The
step in the table below is the distance between neighbouring pins of a port,
which alternate between two layers, so the pitch on each layer is twice the
step.

.. include:: integration_pins.rst

3. Supply
=========

VDD and VSS enter on M9 only. Their pins are the block's own M9 straps, which
run north to south over the height of the core, and the top's M9 straps must
lie on them, on the same net. The block's M8 straps run west to east under
them. A top mesh on M8 or M9 across the block must therefore keep the
block's pitches and the offsets of the strap table in section 2.2. In run
r10 the pitch of each net is 21.6 um on M9 and 10.8 um on M8.

The static drop of the block is limited to 2% of the supply on each rail,
measured from its M9 pins with ideal supplies there, at the workload's power.
This 2% is the block's share of the chip's drop budget, and the top's grid
must deliver the supply to the M9 pins within the rest of it. The drops of
run r10 are given below, from the sign-off of the routed database before
the ECO. The analysis of the ECO database gave the same VDD drop, and its
VSS analysis did not finish.

====  ==========  ==========  ==================================================
Rail  Drop (%)    Drop (mV)   Worst point
====  ==========  ==========  ==================================================
VDD   0.99        6.95        ``clk_sram_18`` at (312.93, 71.55) um
VSS   1.14        7.97        ``clk_tap_0_0_1_1`` at (215.95, 72.36) um
====  ==========  ==========  ==================================================

The workload's power is 170.8 mW at TT, 136.5 mW of it in the SRAMs (run
r10, routed database before the ECO). It is an estimate, because the SRAM
share comes from the kit's typical-only Liberty and the per-macro powers of
the requirements.

4. Clock
========

4.1 Insertion delay and skew
----------------------------

The top's tree drives ``clk`` at the pin, and the block's tree takes it to
every register and SRAM clock pin. The block's own timing puts a
``BUFx2_ASAP7_75t_R`` on the pin, and the views for the top leave it out.
The insertion delay of the block is given below, as the timing models of
run r10 state it (from the pin to the clock pins of the registers and
SRAMs, without on-chip variation) and as sign-off measured the mean arrival
at the registers (with 5% variation). The models are those of the ECO
database. The sign-off mean is that of the routed database before the ECO,
because the clock check of the ECO database did not finish.

======  ======================  ======================  ===================
Corner  Model, least (ps)       Model, most (ps)        Sign-off mean (ps)
======  ======================  ======================  ===================
SS      224.0                   402.5                   352.1
TT      184.3                   320.7                   284.7
FF      163.3                   283.0                   249.0
======  ======================  ======================  ===================

The model's figures are for a rising edge at the pin. Across the registers
the skew is 76.0 ps at its worst corner (sign-off, run r10, routed database
before the ECO). With the SRAM clock pins the clock arrives from 259.3 to
439.0 ps at SS, a skew of 179.7 ps (``make clock-targets``, run r10, ECO
database). The SRAM clock pins are the earliest, because the tree is built
to bring them 90 ps ahead of the registers at SS, and the gated registers of
congestion group 19 are the latest. Both skews are open items of the clock
tree.

The registers at the ports, whose clock the top balances against its own,
are reached as listed below, from the earliest arrival to the latest with
the 5% derate (run r10, ECO database, printed by ``make handoff-timing`` for
each port group).

======  ==================================
Corner  Clock at the port registers (ps)
======  ==================================
SS      293.5 to 375.3
TT      240.7 to 309.3
FF      213.9 to 274.8
======  ==================================

4.2 What the top balances
-------------------------

The port budgets of section 5 are measured from the clock arrival at the
block's register nearest its mean arrival, and not from the clock pin. The
registers outside the block that talk to its ports must therefore be clocked
at the block's mean arrival, which the top's tree achieves by reaching the
block's pin earlier than those registers by that mean (352.1 ps at SS in run
r10, routed database before the ECO). The registers at the ports themselves
spread as section 4.1 gives, and the top must leave that spread in its own
skew budget.

5. Port budgets
===============

The budgets below are those of the constraints, in ps of the 1.111 ns period
in ``func`` and of the 10 ns period in ``shift``. An input budget is the
latest (max) and earliest (min) arrival at the pin that the block accepts,
and an output budget is the part of the cycle that the top keeps after the
pin, both from the reference of section 4.2. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output loads 5 fF in both modes.

============================================  =====  ==============  ===============
Ports                                         Dir    func max / min  shift max / min
============================================  =====  ==============  ===============
``cmdP_valid``, ``cmdP_data``                 in     500 / 0         500 / 0
``cmdP_ready``                                out    450 / 0         450 / 0
``chanC_ready``, ``rsp_ready``                in     390 / 0         390 / 0
``chanC_valid``, ``chanC_data``,              out    555 / 0         555 / 0
``rsp_valid``, ``rsp_data``
``rst_n``, ``scan_in``                        in     500 / 0         500 / 0
``scan_out``                                  out    450 / 0         450 / 0
``scan_en``                                   in     held low        held high
============================================  =====  ==============  ===============

The setup uncertainty is 35 ps and the hold uncertainty 8 ps in both modes.
The north ports have no budget of their own in the requirements and take
those of the command ports. The constraint files find the reference register
with the port budget procedures of the sign-off command
(``/opt/signoff/sdc.tcl``), so a tool that reads them needs that file too.

6. Reset and initialization
===========================

``rst_n`` is synchronous, active low and sampled on the rising edge of
``clk``. It is timed like a command input and needs no synchronizer in the
block. The sequence below is counted in edges from the first edge at which
``rst_n`` is sampled low, and after reset from the first edge at which it is
sampled high (interface document, section 1.2).

=====================================  ===========================================
Edge                                   Event
=====================================  ===========================================
first edge with ``rst_n`` low          every ``cmdP_ready`` low
second edge with ``rst_n`` low         the logic is in reset, east valids low
first edge with ``rst_n`` high         the logic leaves reset one edge later
following 256 cycles                   sweep of the queue-descriptor and
                                       group-configuration memories, no port ready
within 260 edges                       every ``cmdP_ready`` high
first edge with ``cmdP_ready`` high    a command with ``cmdP_valid`` high is taken
=====================================  ===========================================

A command port never takes a transfer at an edge at which the logic behind
it is in reset. The block has one clock and one reset, so no part of it is
reset alone, and every command and result in flight is lost at a reset. In
run r10 the four-state simulation (``make four-state``) saw every
``cmdP_ready`` high 259 edges after the release of each of its two resets,
on the RTL and on the netlist of the ECO database.

7. Scan
=======

The block has full scan in eight chains of 1,936 flops each, 15,488 in all
(run r10, ECO database). Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``. In ``shift`` mode ``scan_en`` is high and ``clk`` is the
shift clock at 10 ns (100 MHz). In ``func`` mode ``scan_en`` must be held
low. The chains are stitched in the layout, so the RTL ties ``scan_out`` low
and only the netlist shifts. Each chain is flushed on the final netlist by
``make scan-shift``, which passed on every chain in run r10. The clock
gates of the schedulers and congestion groups are enabled by ``scan_en``, so
every flop shifts.

8. Timing models
================

8.1 Views and corners
---------------------

Each corner has a late and an early view of the block. Both are written from
the final database with its parasitics and the functional constraints, one
corner per session, with no driver on any input and the clock pin left
undriven. They are listed below.

==========================  ================================  ======  ===========  ===============  =====================
Late view                   Early view                        Corner  Voltage (V)  Temperature (C)  Kit libraries
==========================  ================================  ======  ===========  ===============  =====================
``kauri_qm_slow.lib``       ``kauri_qm_slow_early.lib``       SS      0.63         100              SS, LVT, RVT and SLVT
``kauri_qm_typical.lib``    ``kauri_qm_typical_early.lib``    TT      0.70         25               TT, LVT, RVT and SLVT
``kauri_qm_fast.lib``       ``kauri_qm_fast_early.lib``       FF      0.77         0                FF, LVT, RVT and SLVT
==========================  ================================  ======  ===========  ===============  =====================

Each view has one cell, ``kauri_qm``, with a scalar setup and hold
constraint for each input, a clock-to-output table against the load for each
output, the capacitance of each pin, and the least and most insertion delay
of ``clk``. VDD and VSS are supply pins at the corner's voltage. The models
are of the functional mode, in which ``scan_en`` is a constant, so
``scan_en`` has no arc. The SRAMs' Liberty is a typical view only, which
every corner reads. Every figure through an SRAM is therefore an estimate,
and so are the power and the static drop.

The setup and hold of each input are the block's own, with its 5% derate,
measured from the clock pin to the capturing register. They replace the
figures of OpenROAD's model writer (``write_timing_model``), which leaves the
derate out. The two views of a corner differ only in their clock-to-output
tables. The late view has the writer's table, which follows each output's
latest path. In the early view the same table is moved down until it gives
the block's earliest path at the 5 fF load of the constraints, and it is
exact at that load only. Neither table carries a derate.

The top reads both views of each corner, the late one for max analysis and
the early one for min analysis, for example at SS:

.. code-block:: tcl

   read_liberty -corner slow -max kauri_qm_slow.lib
   read_liberty -corner slow -min kauri_qm_slow_early.lib

The top must derate the block's arcs as it derates its own cells
(``set_timing_derate -early 0.95 -late 1.05 -cell_delay``), because the
clock-to-output tables carry no derate. The input setup and hold figures
already hold the block's derate, and a ``-cell_delay`` derate does not
reach check arcs, so the top must not add a ``-cell_check`` derate on the
block. A top that reads the late view alone takes the latest path of each
output for hold too, and is optimistic there by the gap of section 8.3.

8.2 Accuracy
------------

``make handoff-timing`` times the block and its model under the same
constraints at each corner: the clock at 1.111 ns with its uncertainty and
5% derate, ``scan_en`` low, a 5 fF load and no driver, the clock entering
both at time 0. The block is the final database with its parasitics. The
model sits in an empty top, read with the abstract and both views exactly
as section 8.1 tells a top. For every port the difference is taken between
what the model promises and what the block gives: a later input arrival or
an earlier output for setup, an earlier input arrival or a later output for
hold. The limits below hold for every port.

=========================  ==========
Limit                      Value (ps)
=========================  ==========
Model setup optimism       5
Model hold optimism        5
=========================  ==========

8.3 Results
-----------

The routed database was not ready in time for the comparison, so the
figures below come from the global-route database of the build of
``8b6deb6``. Its parasitics were estimated from the placement
(``estimate_parasitics -placement``) in the model sessions and on the block
side alike, in place of the extracted ones, and the sessions were otherwise
those of ``make handoff`` and ``make handoff-timing``. The table gives the
most optimism of the model over each group's ports at SS / TT, before the
change (the writer's model, read alone) and after it (both views, read as
section 8.1 tells a top). FF was not compared.

============  =====  ====================  ====================  ====================  ====================
Group         Ports  Setup, before         Setup, after          Hold, before          Hold, after
============  =====  ====================  ====================  ====================  ====================
cmd inputs    584    40.9 / 32.5           0.0 / 0.0             31.0 / 25.0           0.0 / 0.0
cmd outputs   8      -4.5 / -3.0           -4.5 / -3.0           36.5 / 27.7           0.0 / 0.0
chan inputs   8      42.4 / 33.2           0.0 / 0.0             29.1 / 24.0           0.0 / 0.0
chan outputs  592    -1.2 / -0.9           -1.2 / -0.9           30.7 / 23.5           0.0 / 0.0
rsp inputs    1      41.2 / 31.5           0.0 / 0.0             29.1 / 24.5           0.0 / 0.0
rsp outputs   33     -1.3 / -0.9           -1.3 / -0.9           37.0 / 27.9           0.0 / 0.0
rst_n         1      41.7 / 31.4           0.0 / 0.0             26.3 / 21.4           0.0 / 0.0
scan_in       8      29.4 / 23.9           0.0 / 0.0             30.4 / 25.0           0.0 / 0.0
scan_out      8      -2.1 / -1.6           -2.1 / -1.6           42.2 / 31.7           0.0 / 0.0
============  =====  ====================  ====================  ====================  ====================

Two causes were found. The writer leaves the derate out of the input setup
and hold, and a top's cell derate does not reach check arcs, so every input
was optimistic by about 5% of its paths in both checks. The inputs now take
their figures from the block's own derated slack and match it within
0.1 ps. Each output had one clock-to-output arc, which a top uses for hold
as well, while the block's earliest output comes through other paths than
its latest. The early view now gives the earliest path at the 5 fF load.

The writer's late table of an output stands up to 16.0 ps later than the
block at SS (``cmd0_ready``), so the late view is pessimistic in setup at
the outputs by that much. This is not corrected.

No port path passes through an SRAM (run r07: no timed path from an input to
an SRAM pin or from an SRAM to an output), so the model's figures do not rest
on the SRAMs' typical-only view.

Until the comparison has passed on the routed database at every corner, the
top should keep the margins of the table's "before" columns at the port
groups that it has not checked. The functional constraints with the final
database and its parasitics give the block's own timing at the ports
exactly, and are the reference for the top's budgets.

9. Open items
=============

The open items of the hand-off are listed below, with the figures of run
r10.

* On the routed database of run r10 at SS the read-backs of the abstract,
  netlist and GDS pass, every input of the timing views matches the block,
  and the early views leave the outputs optimistic in hold by up to 29.6 ps
  (``rsp_valid``; ``cmd7_ready`` 28.5 ps, ``scan_out[5]`` 19.2 ps,
  ``chan1_data[45]`` 5.2 ps) against 5 ps. The late views are pessimistic
  in setup at the outputs by 12.6 to 15.8 ps. TT and FF were not compared
  in that run. Until the early views are within their limit, the top should
  keep 30 ps of hold margin at the block's outputs.
* The ECO database of run r10 meets setup (+1.4 ps at SS), hold (+5.6 ps
  at FF) and the slew and load limits, but has one short between two nets
  at the A1 and A2 pins of one cell, so its GDS fails LVS. The routed
  database before the ECO passes DRC, LVS and routing, and misses setup by
  12.5 ps at SS on 11 endpoints and the slew limit on 17 pins.
* The clock reaches the registers from 366.7 to 438.5 ps at SS and the
  SRAM pins from 259.6 ps, and the clock slew is 64.6 ps at SS on 5 pins of
  congestion group 19, against 60 ps.
* The static drop of run r10 is 0.99% on VDD and 1.14% on VSS at the
  workload's power, within the block's limit of 2%.
* The SRAMs are empty cells in the GDS, since the kit has no layout of its
  fake SRAMs, and their timing and power are estimates.
