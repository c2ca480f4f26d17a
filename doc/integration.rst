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
The die is 434.16 x 144.72 um. The figures are those of run r30, which
is main's RTL and flow built in one piece from a clean folder (``026cc0b``)
and judged by ``make signoff``. They
come from its final database, the output of the third ECO round, unless
another run is named. The pin and strap tables
(``doc/integration_pins.rst``) are generated from that database.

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
hold arc from ``clk`` on every input, a clock-to-output arc
on every output, the insertion delay arcs of ``clk``, and its corner's
voltage. The netlist passes Yosys's hierarchy check against the kit's
Liberty, has the abstract's ports and holds the 23 macros. The GDS has one
top cell of the abstract's size, a label on a pin shape inside every pin of
the abstract, no empty cell but the SRAMs, and the 23 macros. The parasitics
and the functional constraints are read with the final database, which then
gives the sign-off figures again (setup +7.49 ps and hold +30.99 ps at SS,
and hold +6.46 ps at FF in run r30). The early views are read, together
with the late ones, by the timing comparison of section 8.2 only. ``tests/cases/handoff_broken_views.py`` writes views with
faults, on which the first three parts fail, and
``tests/cases/handoff_timing_optimistic`` holds port times on which the
comparison of section 8.2 fails.

The kit has one set of extraction rules, so the three parasitics files hold
one extraction under three names. Every part of ``make handoff-check``
passed on the views of run r30.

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
r30 the pitch of each net is 21.6 um on M9 and 10.8 um on M8.

The static drop of the block is limited to 2% of the supply on each rail,
measured from its M9 pins with ideal supplies there, at the workload's power.
This 2% is the block's share of the chip's drop budget, and the top's grid
must deliver the supply to the M9 pins within the rest of it. The drops
that the sign-off of run r30 measured are given below. Both rails are worst
near the middle of the core, among the clock tree's buffers there. VDD is
worst at a bank-group station register of the store, beside its clock leaf
buffer, and VSS at a tap buffer of the clock tree.

====  ==========  ==========  =====================================================
Rail  Drop (%)    Drop (mV)   Worst point
====  ==========  ==========  =====================================================
VDD   1.12        7.83        ``u_store/station_word[0][63]`` at (214.89, 55.35) um
VSS   1.36        9.55        ``clk_tap_0_0_1_1`` at (215.95, 72.36) um
====  ==========  ==========  =====================================================

The workload's power is 173.9 mW at TT, 136.5 mW of it in the SRAMs and
14.1 mW in the clock (run r30). It is an estimate, and so are the drops,
because the SRAM share comes from the kit's typical-only Liberty and the
per-macro powers of the requirements.

4. Clock
========

4.1 Insertion delay and skew
----------------------------

The top's tree drives ``clk`` at the pin, and the block's tree takes it to
every register and SRAM clock pin. The block's own timing puts a
``BUFx2_ASAP7_75t_R`` on the pin, and the views for the top leave it out.
The insertion delay of the block is given below, as the timing models of
run r30 state it (from the pin to the clock pins of the registers and
SRAMs, without on-chip variation) and as the sign-off of run r30 measured
the mean arrival at the registers (with 5% variation).

======  ======================  ======================  ===================
Corner  Model, least (ps)       Model, most (ps)        Sign-off mean (ps)
======  ======================  ======================  ===================
SS      273.3                   443.6                   400.7
TT      222.2                   370.7                   327.3
FF      195.0                   332.6                   288.3
======  ======================  ======================  ===================

The model's figures are for a rising edge at the pin. The sign-off's clock
skew figure is 159.2 ps (run r30). Over every register and SRAM clock pin,
with the 5% derate, the clock arrives from 312.3 to 482.2 ps at SS, a
skew of 169.8 ps (``make clock-targets``, run r30). The tree is built to
bring the SRAM clock pins and the store's bank-group station registers
90 ps ahead of the other registers at SS. Those station registers
(``u_store/station_word``) are the earliest, and registers of the
congestion pipeline (``u_congestion/s7_average`` and ``s7_step``) are the
latest. This skew and the insertion delay are open items of the clock tree
(section 9). The clock slew is at most 51.6, 45.2 and 43.2 ps at SS, TT and
FF against a limit of 60 ps, worst on a scheduler register
(``u_sched/arrive_valid``) at every corner (``make clock-targets``, run
r30). Every input of the clock tree's own buffers
meets the slew limit of its Liberty.

The registers at the ports, whose clock the top balances against its own,
are reached as listed below, from the earliest arrival to the latest with
the 5% derate (run r30, printed by ``make handoff-timing`` for each port
group). The north column covers ``rst_n``, ``scan_in`` and ``scan_out``.
``scan_en`` has no port register of its own, because it drives the SE pins
and clock gate test enables of the whole block, whose clock arrives from
255.8 to 426.8 ps at SS.

======  ===================================  ======================
Corner  Command, channel and response (ps)   North pins (ps)
======  ===================================  ======================
SS      341.6 to 445.8                       329.6 to 444.1
TT      283.5 to 374.4                       276.1 to 374.9
FF      251.0 to 339.2                       246.1 to 338.4
======  ===================================  ======================

The sign-off measures how far a port register's clock lies from the mean
arrival. That port skew is 32.5 ps at SS, 34.9 ps at TT and 37.1 ps at FF
in run r30, against the sign-off's limit of 55.6 ps in ``func``.

4.2 What the top balances
-------------------------

The port budgets of section 5 are measured from the clock arrival at the
block's register nearest its mean arrival, and not from the clock pin. The
registers outside the block that talk to its ports must therefore be clocked
at the block's mean arrival, which the top's tree achieves by reaching the
block's pin earlier than those registers by that mean (400.7 ps at SS in
run r30). The registers at the ports themselves spread as section 4.1 gives,
and the top must leave that spread in its own skew budget.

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
``scan_en``                                   in     held low        500 / 0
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
run r30 the four-state simulation (``make four-state``) saw every
``cmdP_ready`` high 259 edges after the release of each of its two resets,
on the RTL and on the netlist of the final database.

7. Scan
=======

The block has full scan in eight chains of 2,039 or 2,040 flops, 16,314 in
all (run r30). Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. In
``shift`` mode ``clk`` is the shift clock at 10 ns (100 MHz), and ``scan_en``
is high while the chains shift and low for a capture edge. A change of
``scan_en`` is timed in that mode at every SE pin and clock gate test enable,
with the budget of section 5. In ``func`` mode ``scan_en`` must be held low. The chains are stitched in the layout, so the RTL ties ``scan_out`` low
and only the netlist shifts. Each chain is flushed on the final netlist by
``make scan-shift``, which passed on every chain in run r30. The clock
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
are of the functional mode with ``scan_en`` left free, so that its setup and
hold cover the SE pins and clock gate test enables that it drives. The
``scan_in`` arcs then include the scan flops' SI checks for ``scan_en`` high,
which is when they apply. Every other arc is that of the functional mode.
The SRAMs' Liberty is a typical view only, which
every corner reads. Every figure through an SRAM is therefore an estimate,
and so are the power and the static drop.

The setup and hold of each input are the block's own, with its 5% derate,
measured from the clock pin to the capturing register. They replace the
figures of OpenROAD's model writer (``write_timing_model``), which leaves
the derate out. The two views of a corner differ only in their
clock-to-output tables. Each table is indexed by the whole load on the
output net, which is the top's load plus the capacitance that the view gives
the pin. That capacitance is the block's own wire from its output buffer to
the pin (0.2 to 14.2 fF in run r30). Both tables keep the slope of the
writer's table and are moved so that, at a top load of 5 fF as in the
constraints, the late view gives the block's latest path and the early view
its earliest path. They are exact at that load only. Neither table carries a
derate.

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
block. The top's timer must count the pin capacitance of the view into the
load of each output net, as OpenSTA does. A timer that leaves it out reads
every output too early, by up to 43 ps at SS with the late derate
(``rsp_valid``, run r14), which is optimistic in setup. A top that reads the
late view alone takes the latest path of each output for hold too, and is
then optimistic in hold by 15.1 to 23.3 ps at SS (run r14). Both figures
were read from the tables of the run r14 views at a top load of 5 fF, and
were not read again from the views of run r30.

8.2 Accuracy
------------

``make handoff-timing`` times the block and its model under the same
constraints at each corner: the clock at 1.111 ns with its uncertainty and
5% derate, a 5 fF load and no driver, the clock entering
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

The comparison of run r30 is given below. It was printed by ``make
handoff-timing`` on the final database with its extracted parasitics and
the views that run r30 wrote. Each figure is the most optimism of the model
over the group's ports at SS / TT / FF, and would be negative where the
model is pessimistic at every port of the group.

============  =====  ======================  ======================
Group         Ports  Setup (ps)              Hold (ps)
============  =====  ======================  ======================
cmd inputs    584    0.0 / 0.0 / 0.0         0.0 / 0.0 / 0.0
cmd outputs   8      0.0 / 0.0 / 0.0         0.0 / 0.0 / 0.0
chan inputs   8      0.0 / 0.0 / 0.0         0.0 / 0.0 / 0.0
chan outputs  592    0.0 / 0.0 / 0.0         0.0 / 0.0 / 0.0
rsp inputs    1      0.0 / 0.0 / 0.0         0.0 / 0.0 / 0.0
rsp outputs   33     0.0 / 0.0 / 0.0         0.0 / 0.0 / 0.0
rst_n         1      0.0 / 0.0 / 0.0         0.0 / 0.0 / 0.0
scan_en       1      0.0 / 0.0 / 0.0         0.0 / 0.0 / 0.0
scan_in       8      0.0 / 0.0 / 0.0         0.0 / 0.0 / 0.0
scan_out      8      0.0 / 0.0 / 0.0         0.0 / 0.0 / 0.0
============  =====  ======================  ======================

Every port matches the block within 0.01 ps at all three corners.

The clock-to-output tables are matched at 5 fF plus the pin capacitance,
because OpenSTA reads them at the whole load on the output net. The views
of run r10, written with the flow of ``1a96ff4``, had been matched at an
index of 5 fF. A top with 5 fF then read the early view later than the
block by the table's rise between the two indexes, which made the outputs
optimistic in hold by up to 29.6 ps at SS (``rsp_valid``, with 15.73 fF of
wire, gave a falling edge at 511.57 ps against the block's 481.97 ps). Its
late view counted the load twice and was 12.6 to 15.8 ps pessimistic in
setup at SS. Taking the load off while the model is written does not work,
because with parasitics read OpenSTA keeps the load that a net had at its
first delay calculation, and the port budgets of the constraints make that
calculation as the SDC is read.

The input setup and hold come from the block's own derated slack. The
writer leaves the derate out of them, and a top's cell derate does not
reach check arcs, so with the writer's figures every input was optimistic
by about 5% of its paths (up to 42.4 ps in setup and 31.0 ps in hold at SS,
on the global-route database of the build of ``8b6deb6``).

No port path passes through an SRAM (run r07: no timed path from an input to
an SRAM pin or from an SRAM to an output), so the model's figures do not rest
on the SRAMs' typical-only view. The comparison was not made away from the
5 fF load, where the tables follow the slope of the writer's. The functional
constraints with the final database and its parasitics give the block's own
timing at the ports exactly, and are the reference for the top's budgets.

9. Open items
=============

The block is not signed off. The sign-off of run r30 (main's RTL and flow
built from a clean folder) ends SIGNOFF PASS, but the project's own checks
of utilization and of the clock-tree targets fail, and items of the
function stay open. The kit has no LVS deck, so LVS
traces the metal and vias to the cells' pins, and DRC ran on 132 of the
die's 660 windows as the sign-off draws them. The open items are listed
below.

* Utilization is 55.67% on the final database and 54.43% after placement,
  against the block's target of 52%, to which the placed and final
  databases may add one point (``make layout-targets``, run r30; 55.28% and
  54.19% in run r23). The synthesized cells at scan area already fill the
  core to 53.55% since the bank maps of DR-21 (run r21). The outline and
  the pins are fixed, so the top's floorplan is not affected.
* In run r30 the clock reaches the register and SRAM clock pins from 312.3
  to 482.2 ps at SS, a skew of 169.8 ps against the block's target of 50 ps
  and an insertion delay of 482.2 ps against 350 ps (``make
  clock-targets``; run r23 had 172.1 and 464.0 ps, run r21 130.1 and
  431.2 ps). The tree needs 3,981 hold buffers against a target of 1,500.
  Timing is met with this tree (setup +7.5 ps at SS, hold +6.5 ps at FF),
  and the top must allow for the insertion delay and the spread at the
  port registers given in section 4.
* DR-14. A long enqueue stream over 32 frame queues of one queue-descriptor
  bank runs at 0.572 commands per cycle, against one per cycle in the
  requirements (``test=bank_stride``, run r30). No mapping within the
  required macros reaches one per cycle, so the command ports take such a
  stream at that rate.
* DR-26. Enqueues from a free list in one store bank, which is left only
  after both bank maps were in use, run at 0.868 commands per cycle over 100
  (``test=store_free_list``, run r30) and tend to 5/6 on a long stream.
  Enqueues into a bank whose free slots a bank map holds run at one per
  cycle, also straight after a one-bank dequeue burst of any length
  (``test=store_refill``, wait 0 cycles in run r30; the RTL of run r21
  waited up to 7 cycles).
* DR-05. A dequeue after the last frame of a higher work queue waits up to
  3 cycles (``test=held_queue_wait``, run r30). The wait spans the first
  dequeue's descriptor read, count decision and return, one cycle longer
  than the descriptor read that the requirements allow.
* The SRAMs are empty cells in the GDS, since the kit has no layout of its
  fake SRAMs, and their timing and power are estimates.
