.. ===========================================================================
.. spec.rst : specification of the Kauri-QM frame queue manager
.. ===========================================================================

=====================================
Kauri-QM frame queue manager
=====================================

Kauri-QM is the frame queue manager of a 200 Gb/s networking DPU. It holds
1,024 frame queues of 52-bit frame descriptors as linked lists in a store of
4,096 slots, takes one command per cycle from eight west command ports, and
delivers dequeued descriptors on eight east channel ports. It is one flat
block in ASAP7 at 900 MHz. What is seen at the ports and registers is given
in the interface document (``doc/interface.rst``). This document gives the
implementation: pipeline, units, memories, floorplan, clocking and the
derivation of the main sizes and margins.

1. Main figures
===============

The figures that the implementation is built to are listed below.

=================================  ==========================================
Item                               Value
=================================  ==========================================
Clock                              ``clk``, 900 MHz (1.111 ns) in ``func``,
                                   100 MHz in ``shift``
Command ports                      8 west, 72 bits, valid/ready
Channel ports                      8 east, 73 bits, valid/ready
Response port                      1 east, 32 bits, valid/ready
Frame queues                       1,024
Descriptor slots                   4,096
Channels x work queues             8 x ``NUM_WQ`` (8 built)
Congestion groups                  32
Dequeue latency                    7 cycles, west port register to east
                                   port register
Throughput                         one command per cycle
SRAM macros                        23 (17,483.6 um2)
=================================  ==========================================

2. Clock, reset and modes
=========================

2.1 Clock
---------

The block has one clock, ``clk``, and no other clock domain. It runs at
1.111 ns in the functional mode ``func`` and at 10 ns in the scan-shift mode
``shift``. The clock tree serves every register and the clock pins of all 23
SRAM macros, and the macros are balanced with the registers. Clock gates
(the kit's ``ICGx1`` cell in the wrapper ``kauri_qm_clock_gate``) gate the
list and round-robin state of each channel scheduler and the count and
average of each congestion group. Their test enable is ``scan_en``.

2.2 Reset
---------

``rst_n`` is synchronous and active low. The core logic runs from ``rst_n``
retimed by one register (``u_reset``), while the ready registers of the
command ports take the raw ``rst_n``. Each ready register is therefore low at
every edge at which the core reset acts. The core reset enables every clock
gate, so gated registers are cleared with the rest. The random-number
register resets to ``16'hACE1``, because a linear-feedback register at zero
never leaves it.

After reset a sweep of 256 cycles writes zero to every row of the four
queue-descriptor macros, and to the 32 rows of the group-configuration macro
in its first 32 cycles. The ports stay not ready until it ends. The
descriptor store is not cleared, because a slot is read only after an
enqueue has written it. The never-used slot counter hands out slots 0 to
4,095 before any slot is reused.

2.3 Modes
---------

In ``func`` the scan enable ``scan_en`` is low and the eight scan chains are
inactive. In ``shift`` it is held high by case analysis, and the chains shift
at 10 ns. Scan flops are swapped in and stitched in layout, so the RTL has the
scan ports with ``scan_out`` tied low.

3. Pipeline
===========

3.1 Stages
----------

A command moves through one register stage per cycle, with no stall after
its grant. The stages are named by the register that holds the command in
that cycle. The table below gives what each stage does.

=====  ==========================  ===========================================
Stage  Register                    Work during the cycle
=====  ==========================  ===========================================
s0     west port register          arbitration over the eight ports
s1     granted command             scheduler pick of a dequeue
s2     queue number                queue-descriptor read issued (bank =
                                   queue[1:0]), table lookup
s3     merged descriptor           merge, stage-3 decisions,
                                   group-configuration read
s4     head slot, excess           store bank address, return of a picked
                                   queue to its list, group average and
                                   excess over the minimum threshold
s5     station word, verdict       store word to the bank-group station,
                                   product and random compare, final merge
s6     commit                      new descriptor and every change of queue
                                   state, results written to the east outputs
s7     store write                 enqueue word into the store write buffer,
                                   group count and average update
=====  ==========================  ===========================================

A command granted in cycle g commits in cycle g + 5. Every change of queue
state happens at the commit, in grant order: queue descriptors, group counts
and averages, the slot pool and appends to work queues. The scheduler pick
and the store read of a dequeue run ahead of the commit.

3.2 Dequeue latency
-------------------

The dequeue latency is the number of edges from the load of the west port
register to the load of the east port register. The path below gives 7.

=====  =================================================================
Edge   Load
=====  =================================================================
0      west port register (transfer on ``cmdP``)
1      granted-command register
2      picked frame queue
3      merged queue descriptor, head slot
4      bank address captured by the store macro
5      word in the bank-group station register
6      commit registers; word in the channel's east port register at edge 7
=====  =================================================================

The requirement allows 10 cycles, so 3 cycles are left for stations that the
bus plan may add. The bus plan (``doc/bus_plan.rst``) adds none, and the
testbench measures exactly 7 on the RTL. It has not yet been run on a
netlist.

3.3 Waits before the grant
--------------------------

No command waits after its grant. A command at a port waits before its grant
only for the reasons listed in section 3.3 of the interface document. The
wait of a second dequeue on one frame queue follows from the stage-3 return.
A dequeue in stage 1 in cycle g decides in stage 3 (cycle g + 2) whether its
queue returns, and the queue goes back to the tail of its work queue at the
end of cycle g + 3. The arbiter decides from registered eligibility only, so
it chooses a further dequeue of that queue in cycle g + 3 at the earliest,
and that dequeue picks the queue in stage 1 in cycle g + 4. Its stage-3 cycle
then comes after the first one's commit, so its head is the committed head.

4. Units
========

4.1 Command ports
-----------------

Each command port is a two-entry buffer, the west port register and one skid
entry. ``cmdP_ready`` is a register that is high when the buffer can take a
command whatever the arbiter does in that cycle, and low during reset and the
initialization sweep.

4.2 Arbiter and result credits
------------------------------

The arbiter grants one command per cycle, round-robin over the ports whose
head command can proceed. Every command has exactly one result, so it
reserves its result slot at the grant. A dequeue reserves a slot on its
channel and one on the response port, and the commit gives back the one that
it does not use. A freed east slot returns to the arbiter through one
register stage.

The credit loop sizes the east buffers. A channel slot reserved at the grant
(cycle 1) is written at the end of the commit (cycle 6), can leave at cycle 7,
and its credit is back in the arbiter for the grant in cycle 9. Nine slots per
channel therefore sustain one dequeue per cycle on one channel. Responses are
registered once more after the commit and written at the end of cycle 7, so
their loop is 10 cycles. The response port has 12 slots, two more than the
loop, because enqueues, empty dequeues and configuration commands all answer
there.

4.3 Queue-descriptor pipeline
-----------------------------

Each queue descriptor is one 128-bit row of the four queue-descriptor macros
(bank = queue[1:0], row = queue[9:2]). Its fields are listed below.

=========  ============  ==================================================
Bits       Field         Meaning
=========  ============  ==================================================
[11:0]     head          slot of the oldest frame
[23:12]    tail          preallocated empty slot
[36:24]    frames        frames held
[64:37]    bytes         bytes held
[67:65]    channel       channel of the queue
[71:68]    work queue    work queue within the channel
[76:72]    group         congestion group
[77]       enable        enqueues accepted
[78]       slot held     a tail slot is allocated
=========  ============  ==================================================

A table of 16 entries holds the descriptors of the last four commits and
every descriptor that is not yet written back. Every command that reads a
queue descriptor writes the entry of its queue at its commit, changed or not,
so the write enable is a register. A dirty entry is written back to its bank in a cycle in which
that bank is not read. The arbiter holds every grant while the dirty and
recent entries and the commands in flight could fill the table.

The stage-3 copy of a descriptor is the table entry when the table holds the
queue, else the macro word. The table is searched in stage 2, with the commit
of that cycle forwarded, and the result is registered. The final merge is
registered at the end of stage 5. It takes the result of the commit in that
cycle when it is to the same queue, else the table entry, else the stage-3
copy carried along. The commit therefore starts from registers. Only a dequeue changes a
queue's head, and configuration cannot change a queue that holds frames.

A dequeue decides at stage 3 whether its frame queue goes back to its work
queue. With ``n3`` the frames of the stage-3 copy, ``d4``, ``d5`` and ``d6``
one for each dequeue of the same queue in stages 4 to 6, and ``e6`` one for an
accepted enqueue of that queue committing in this cycle, the frames that
earlier dequeues have not taken are ``n3 + e6 - d6 - d5 - d4``. This is at
least 1 for every dequeue that was picked, and the queue goes back only if it
is at least 2. An accepted enqueue appends its queue at the commit when no
dequeue of that queue is in stage 2 or 3, and the queue then has no frame
left that earlier dequeues have not taken. Section 7 gives the model check of
these rules.

4.4 Schedulers
--------------

Each channel has ``NUM_WQ`` work queues. A work queue is kept as two
interleaved linked lists, popped and appended in turn, with head and tail in
flops and the link from each frame queue to the next in two 128x64 1R1W
macros, four 16-bit links per word under write mask. A popped list's next
head is read from the link macros into a register and is needed only two
cycles later, so the macro output drives no logic in the cycle of the read.
A pick removes the head. One pick and up to two appends (a return and a
commit append) can meet on one work queue in one cycle and are applied
together, the commit append first. Link writes that meet a busy write port
wait in a small buffer, which reads also search.

The stage-3 decision to return a queue is registered, and the queue goes back
to its list at the end of stage 4. The picks in stages 2 to 4 are held. A held
queue keeps its work queue active, whether or not it holds a further frame,
because a registered eligibility cannot see an enqueue that commits in the
cycle before the pick. The arbiter decides from registered eligibility only.
At the end of each cycle the scheduler registers two answers for each
channel: one for a cycle without a pick of that channel in stage 1, and one
for a cycle with such a pick. The stage-1 registers select between them.

4.5 Frame-descriptor store and slot pool
----------------------------------------

The store is sixteen 256x64 single-port macros (bank = slot[3:0], row =
slot[11:4]), in four bank groups of four, each with a station register. A
store word holds the 52-bit descriptor in ``[51:0]`` and the next slot in
``[63:52]``. Every queue owns one empty slot at its tail, so an enqueue writes
its descriptor into the tail slot with a new slot as next pointer, and that
slot becomes the tail. An enqueue is one full-word write.

Dequeue reads have priority and a fixed latency. Word writes wait in a write
buffer for a cycle in which their bank is not read, and every read takes the
newest matching word from the buffer or the same-cycle write. Free slots are
kept in a pool of 16 in flops. A released slot goes straight back to the pool
(free-list bypass). When the pool is nearly full, five slots are spilled as
one free-list node (a slot whose word holds four more slot numbers and the
link to the next node). When it runs low, one read of a node refills five.
The arbiter holds slot-taking commands while the pool could run dry, so the
pool is empty at a commit only when all 4,096 slots are in use.

4.6 Congestion groups
---------------------

The 32 groups keep their average and the difference between byte count and
average in flops, each group behind its own clock gate, so the commit update
is one adder deep. The thresholds, slope and averaging weight are in the
32x46 macro, which is read or written only in stage 3 of the enqueue or
configuration command that uses it. The decision is split over two stages,
because a 16x10 multiply with a 26-bit compare and the accept select does not
fit one cycle at the slow corner. Stage 4 selects the group's average, forms
the excess over the minimum threshold and tests both thresholds. Stage 5
reduces the partial products and the random number in carry-save form, and
only the carry into bit 26 decides the random discard. The group update of a
commit is applied at the end of stage 7, and three forwarding paths keep the
decision timing of the interface document exactly.

4.7 East outputs
----------------

Each channel output holds nine words: the east port register and eight
entries that are written in place. A word goes straight into the port register
when it is empty or being emptied. The response output holds 12 words in the
same way.

5. Memories
===========

All memories are the kit's fake SRAMs, each behind a wrapper. Their Liberty
view is typical only (218 ps clock to output), so every timing figure through
them is an estimate and carries the 10% derate of sign-off. The memories are
listed below.

=======================  =====================  =====  ==============  ============
Use                      Macro                  Count  Size (um)       Area (um2)
=======================  =====================  =====  ==============  ============
Frame-descriptor store   ``fakeram_256x64``     16     16.72 x 42.0    11,235.84
Queue descriptors        ``fakeram_256x128``    4      16.72 x 84.0    5,617.92
Work-queue links         ``fakeregfile_128x64`` 2      8.36 x 33.6     561.79
Group configuration      ``fakeram_32x46``      1      6.08 x 11.2     68.10
Total                                           23                     17,483.65
=======================  =====================  =====  ==============  ============

The testbench and sign-off use the project's own behavioural model of each
macro (``tb/macros``), because the kit's single-port models OR a write into
the array and its 1R1W model has other ports than its views.

6. Floorplan
============

6.1 Outline
-----------

The outline is a 3:1 rectangle, long axis west to east. It was fixed at RTL
freeze from the netlist of the frozen RTL (run r07). The core area is the
synthesized cell area, with every flop counted at the area of its scan twin,
plus the macro area, divided by the utilization of 52%. This is
(13,943.1 + 17,483.6) um2 / 0.52 = 60,436 um2. A 3:1 core of that area is
141.93 um tall, which rounds to 526 rows of 0.27 um (142.02 um), and the
width that keeps the area, 425.55 um, rounds to 7,880 sites of 0.054 um
(425.52 um). The margin of 2.16 um on every side gives the die.

The outline is listed below.

=======  ==========  ===========
Box      Width (um)  Height (um)
=======  ==========  ===========
Core     425.52      142.02
Die      429.84      146.34
=======  ==========  ===========

The floorplan script takes the core size from the flow settings, and the
floorplan check fails on any other size.

6.2 Zones
---------

The floorplan follows the data flow from west to east. Macros stand in a
band 85.1 um tall in the middle of the core, with logic strips north and
south. The logic width that the macro zones leave (138.6 um in r04) is shared
30 : 40 : 40 between the port zone, the core logic and the east outputs. The
zones of r04 are listed in the bus plan (``doc/bus_plan.rst``).

Every macro has its pins on one short edge on M4 and is never rotated by 90
degrees. The queue-descriptor macros stand as two facing pairs (``MY`` and
``R0``) around a shared pin channel of 8 um, and the store banks in four
groups of two stacked facing pairs. The link and group-configuration macros
are stacked beside the queue-descriptor pairs with their pins toward the core
logic. The station registers of each bank group are placed in that group's
pin channel. Macro groups are 6 um apart, and every macro has a halo of
1.08 um.

6.3 Pins
--------

Command pins are on the west edge, port 0 at the north end, and channel and
response pins on the east edge. ``clk`` is near the middle of the north edge,
with ``rst_n``, ``scan_en`` and the scan pins beside it.

6.4 Power grid and routing layers
---------------------------------

Signals route on M1 to M7. The grid has M1 rails doubled on M2, straps on M5
to M7 and a mesh on M8 and M9, which carry no signals. The static drop must
stay within 2% on each rail with the SRAM powers of the requirements. In run
r07 VDD dropped 2.54% at the power pins of the group-configuration and link
macros, which is an open item.

7. Verification
===============

7.1 Model check
---------------

The queue-descriptor pipeline with its forwarding, the slot pool and the
work-queue lists are model-checked in Murphi (``make model``). The models and
their results are described in ``doc/model_check.rst``.

7.2 Testbench
-------------

The self-checking testbench (``tb/``) is written from the interface document.
Its expected results come from the reference model (``model/``). It has
twelve runs, listed in ``design.json``. The run ``test=workload`` is the
sustained even mix over 256 queues and prints the mix figure, and
``test=latency`` prints the dequeue latency. ``test=bank_stride`` prints the
rate of a stream to one queue-descriptor bank, which is an open item.

7.3 Checks of the project
-------------------------

``signoff`` judges function, logic, timing and layout. The project's own
scripts cover the rest, and each of them fails when it cannot run. They are
listed in the table below with the database that ``make signoff`` gives them.

=========================  ==================  ==========================================
Target                     Database            What it checks
=========================  ==================  ==========================================
``make scan-shift``        final               every scan chain flushed in shift mode
``make four-state``        RTL and final       no control output unknown from the second
                                               edge after reset, in Icarus
``make layout-targets``    placed and final    SLVT share, utilization, east zone density
``make bus-plan``          final               every station-to-station segment of the bus
                                               plan meets setup and slew
``make netlist-latency``   final               the testbench measures the planned dequeue
                                               latency on the netlist
``make check-floorplan``   placed              the outline, macros, pins, chains and
                                               routing layers of section 6
=========================  ==================  ==========================================

``make signoff`` builds the block from the sources to GDS and the hand-off
views, runs ``signoff`` on the result and then each script above, and lists
the outcome of every step in ``build/signoff/summary.txt``.

8. RTL freeze and open items
============================

The RTL was frozen with commit ``e195597``. Its files are those of commit
``f3c6845``, and the outline of section 6.1 was fixed with it. A later
change to the RTL needs a reason from a report, a review or a failing test.
Coverage of lines and branches is checked in continuous integration from
the freeze on.

The open items are listed in ``signoff/pending`` and in the README.
