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
Channels x work queues             8 x ``NUM_WQ`` (``NUM_WQ`` = 4 built)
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
A gate is open only in a cycle in which its registers can change and in
every cycle of the core reset: a channel's gate in a cycle with a pick, an
append, a return or an arrival on that channel's lists or a weight write to
it, a group's gate in a cycle in which the commit stage updates that group.
With no command in flight and the core reset released, every gate is
closed.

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
inactive. In ``shift`` the chains shift at 10 ns, and ``scan_en`` is timed as
an input with the budget of the north ports (500 ps and 0 ps) to every SE pin
and clock-gate test enable, which gives the settle time of a change before a
shift or capture edge. Scan flops are swapped in and stitched in layout, so the RTL has the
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
bus plan may add. The bus plan (``doc/bus_plan.rst``) adds none, so the
planned dequeue latency is 7 cycles. The testbench holds this figure once
(``DEQUEUE_LATENCY``), and ``test=latency`` prints the least and the most
latency that it sees and fails on any other. ``make netlist-latency`` reads
the same figure and runs the test on the final netlist, which measured 7 in
run r07.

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
pool is empty at a commit only when all 4,096 slots are in use. The
readiness flag is registered twice, once for a cycle with a slot-taking
grant and once for a cycle without one, and the stage-1 register selects
between them in the next cycle. The last free slot is therefore granted
without a wait (DR-20).

A burst of dequeues whose reads all fall in one bank releases slots of that
bank only, and a node of such slots would have to be written into the bank
that the burst reads in every cycle. A node whose five slots share a bank is
therefore parked in one of two bank maps instead of the write buffer. A map
is a 256-bit vector over the rows of one bank, and a park sets five of its
bits. The map is chosen when the node is spilled: the map that holds the
node's bank, else a free one. In every cycle the lowest and the highest set
rows of each map move to the map's node register of six rows. Its first five
rows move as a node to a drain register in a cycle in which its bank is not
read, the map with fewer rows first, and a sixth row left behind moves to
the first place. The register therefore takes two rows in every cycle, also
in the cycle of a drain, and a map empties at two rows per cycle. Spilled
nodes go to the write buffer ahead of map nodes. A node in the drain
register refills the pool whenever the pool wants a refill, and lands in
the cycle after the decision, without a write and a read of its bank
(DR-26). Otherwise it waits there while one map is in use, and goes to the
store while both maps are in use, joining the free list when the write
buffer takes it, with the list head of that cycle as its link. A node in the drain register is taken ahead of the free
list. A map takes another bank once its vector and its node register are
empty. A node of mixed banks, or one whose bank has no map while both
maps hold other banks, goes to the write buffer as before. The write buffer
drains a word of a bank that is not read ahead of a word of the free-list
head's bank.

Dequeue bursts on one bank therefore run at one per cycle for as long as the
bank holds frames, also two and three whole-bank bursts on different banks
back to back (DR-21). Three bursts on three banks in a row need a map to
empty while the third burst fills the pool and the write buffer. With a node
register of five rows a map emptied at 1.67 rows per cycle, and a middle
burst of 68 to 111 dequeues left both maps in use for too long, so grants
were held for 2 cycles a few times (0.985 commands per cycle at worst, run
r18). With six rows, and with map nodes sent to the store only while both
maps are in use, the write buffer holds at most 9 words in these bursts, and
every middle length from 0 to 252 runs at one command per cycle.

The free slots that a one-bank dequeue burst releases from a full store stay
in a bank map while the other map is free, so an enqueue stream into that bank
takes them at one command per cycle (100 enqueues at 1.000 in
test=store_refill). An enqueue stream that follows such a burst without a
pause also runs at one command per cycle, for every burst length
(test=store_refill), because of three rules of the pool (DR-26). A spill is
made only if the supply, with the releases of the next two cycles, stays above
the refill level after it, counted before the grant of that cycle. A node that
lands with the last releases of the burst is therefore not spilled again while
the enqueues start to take slots. In a dequeue burst this bound is met at the
same count as the spill level, and it is also the room check at full
readiness, so no spill that the room needs is held back. A refill is made only
if the room check still holds with the release of its decision cycle in the
count, so that its landing holds no grant. A node in the drain register
refills the pool while a spill is held, because the spilled slots have already
left the pool and a map refill leaves the list head alone. A node that the
pool takes from the drain register counts in the readiness registered in its
decision cycle, since it lands in the cycle that this readiness is for, and
not in the supply that the refill decision reads; the enqueues after a burst
of 13 from one port are then not held in its landing cycle (test=store_refill,
its lengths a second time from port 1).

A map that drains while both maps are in use still refills the pool
whenever the pool wants a node. 100 enqueues straight after a whole-bank
dequeue burst on one bank and a burst of 24 to 116 on a second bank
therefore run at 1.000 commands per cycle (test=store_free_list).

A one-bank free list in the store arises only from a map that drained to
the store while both maps were in use, for example after whole-bank dequeue
bursts on two banks. There every enqueue writes the bank and every fifth reads a node from
it, 1.2 accesses per enqueue of a single-port bank. 100 such enqueues run at
0.868 commands per cycle with the first held grant at 26
(test=store_free_list), and a long stream tends to 5/6. This stays open.

4.6 Congestion groups
---------------------

The 32 groups keep their average and the difference between byte count and
average in flops, each group behind its own clock gate, so the commit update
is one adder deep. The thresholds, slope and averaging weight are in the
32x46 macro, which is read or written only in stage 3 of the enqueue or
configuration command that uses it. The averaging weights are held in flops
as well, written at the end of a configuration write's stage 5, because the
commit updates the group that holds the queue at the commit. A group move
that commits between an enqueue's stage 3 and its commit makes that another
group than the one read in stage 3 (interface document, section 5.2). The decision is split over two stages,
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

4.8 Cells by unit
-----------------

The cells of the synthesized netlist are listed below by unit (run r25,
``NUM_WQ`` = 4). Flops, clock gates and macros carry their unit in their
instance names. Every other cell is counted with the unit whose registers,
clock gates, macros or output ports it feeds through logic, and a cell that
feeds more than one unit is counted on a row of its own. Flops are counted
at their synthesized area, before the scan swap. The table is printed by
``scripts/unit_cells.py`` from ``build/flow/synth/kauri_qm.v``.

===========================  =======  ======  ======  =====  ======  ===============
Unit                         Cells    Flops   Logic   Gates  Macros  Cell area (um2)
===========================  =======  ======  ======  =====  ======  ===============
Command ports (x8)           6,316    1,257   5,059   0      0       838.5
Command arbiter              921      139     782     0      0       133.1
Schedulers and link store    16,747   2,006   14,731  8      2       2,032.6
Queue-descriptor pipeline    21,777   2,446   19,327  0      4       2,717.3
Frame-descriptor store       18,785   2,415   16,354  0      16      2,397.3
Congestion groups            7,683    2,281   5,369   32     1       1,267.1
Channel outputs (x8)         29,367   5,368   23,999  0      0       3,669.7
Response output              2,175    401     1,774   0      0       278.5
Reset retiming               1        1       0       0      0       0.3
Scan outputs                 8        0       8       0      0       0.6
Feeding several units        4,215    0       4,215   0      0       384.5
Total                        107,995  16,314  91,618  40     23      13,719.4
===========================  =======  ======  ======  =====  ======  ===============

The channel outputs take the largest share, 27% of the cells, because each
of the eight channels holds nine 73-bit words written in place, with the
write and select logic of every entry. The queue-descriptor pipeline follows
with its table of 16 descriptors and the merge at commit, then the store
with its write buffer, slot pool and the two bank maps of DR-21, and the
eight schedulers with their work-queue lists. The bank maps added 6,909
cells, 678 flops and 851 um2 to the store (run r08: 12,154 cells, 1,738
flops, 1,560.7 um2). The averaging weights of section 4.6 added 148 flops and 92 um2 to the
congestion groups (run r20: 2,133 flops, 1,175.4 um2).
The 23 macros are counted as cells of their units.

The table is printed by the following command, with the kit's SS libraries
of the three flavours and the four SRAM libraries::

    python3 scripts/unit_cells.py --netlist build/flow/synth/kauri_qm.v \
        --liberty $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_SS_nldm_* \
                  $FLOW_HOME/platforms/asap7/lib/NLDM/{fakeram_256x64,fakeram_256x128,fakeregfile_128x64,fakeram_32x46}.lib

5. Memories
===========

All memories are the kit's fake SRAMs, each behind a wrapper. Their Liberty
view is typical only (218 ps clock to output), so every timing figure through
them is an estimate and carries the 10% derate of sign-off. The memories are
listed below.

=======================  ======================  =====  ==============  ============
Use                      Macro                   Count  Size (um)       Area (um2)
=======================  ======================  =====  ==============  ============
Frame-descriptor store   ``fakeram_256x64``      16     16.72 x 42.0    11,235.84
Queue descriptors        ``fakeram_256x128``     4      16.72 x 84.0    5,617.92
Work-queue links         ``fakeregfile_128x64``  2      8.36 x 33.6     561.79
Group configuration      ``fakeram_32x46``       1      6.08 x 11.2     68.10
Total                                            23                     17,483.65
=======================  ======================  =====  ==============  ============

The testbench and sign-off use the project's own behavioural model of each
macro (``tb/macros``), because the kit's single-port models OR a write into
the array and its 1R1W model has other ports than its views.

5.1 Power
---------

The power of the block is taken by sign-off on the final netlist with its
extracted parasitics, at TT and the functional period of 1.111 ns. The
activity comes from the testbench's workload run (``test=workload``, seed 1),
the sustained even mix of enqueues and dequeues over 256 frame queues, which
lasts 9,745.6 ns (8,772 cycles). It is simulated without cell delays, so
glitches are left out. The power of run r14 (final database, signed off at
``afd34c4``) is split below.

=====================================  ==========  =====  ==========================
Part                                   Power (mW)  Share  Basis
=====================================  ==========  =====  ==========================
SRAM macros, the kit's Liberty         63.5        37.2%  estimate, typical-only view
SRAM macros, figures of the            73.0        42.7%  estimate, 3, 5, 2 and 1 mW
requirements                                              per macro
Clock tree (buffers and clock gates)   12.5        7.3%   Liberty, TT
Registers                              14.6        8.5%   Liberty, TT
Logic                                  7.2         4.2%   Liberty, TT
Total                                  170.8       100%   estimate
=====================================  ==========  =====  ==========================

Four fifths of the total are the SRAMs', so the total is an estimate. Note
that sign-off adds the figures that the requirements give for the IR
analysis (3 mW per 256x64, 5 mW per 256x128, 2 mW per 128x64 and 1 mW for
the 32x46) to the power that the kit's fake SRAM views state themselves,
about 2.8 mW per macro in this workload. Of the cells and the macros'
Liberty power, 83.9 mW is internal, 10.7 mW switching and 3.2 mW leakage.

The split is printed from a sign-off run folder by the following command::

    python3 scripts/handoff_power.py --run build/signoff/kauri_qm \
        --limits signoff/kauri_qm.limits.toml

6. Floorplan
============

6.1 Outline
-----------

The die is a 3:1 rectangle, long axis west to east, and it is fixed in the
locked limits of the specification as a die area of 62,831.0 to 62,832.5 um2.
The outline was drawn at RTL freeze from the netlist of the frozen RTL (run
r07). The cell area is the synthesized cell area with every flop counted at
the area of its scan twin (13,943.1 um2), and the macro area is 17,483.6 um2.
A die of 434.16 x 144.72 um (3.000 : 1) leaves, inside margins of 2.16 um, a
core of 7,960 sites of 0.054 um by 520 rows of 0.27 um, which is
429.84 x 140.40 um = 60,350 um2. It holds cells and macros at
(13,943.1 + 17,483.6) / 60,350 = 52.07%.
The bank maps of DR-21 and the averaging weights of section 4.6, added to
the RTL after the outline was fixed, raise the cell area counted in this way
to 14,908.7 um2 (run r25), which the outline holds at 53.67%.

The outline is listed below.

=======  ==========  ===========  ==========
Box      Width (um)  Height (um)  Area (um2)
=======  ==========  ===========  ==========
Core     429.84      140.40       60,350.5
Die      434.16      144.72       62,831.6
=======  ==========  ===========  ==========

Utilization is the area of cells and macros over the core area. The outline
is drawn at 52%, with the synthesized cells counted as above. The placed and
the final databases must stay within one point of it (at most 53%), so that
repair, the clock tree and hold buffers take at most 1% of the core. The
floorplan script takes the core size from the flow settings, the floorplan
check fails on any other core or die size and on a die ratio other than 3,
and the layout-targets check judges the utilization of the placed and final
databases. The floorplan check reports a utilization out of range as open,
so that work can land with the miss, while the utilization row of
``signoff/pending`` lists exactly one placed figure (``NN.NN% placed``, the
layout-targets figure of the placed database) and the measured utilization,
rounded to two decimals, is not above it. The globally placed and the
legalized database are both held to that figure. The check fails on a higher
utilization
(``make ci-place FLOORPLAN_PENDING=tests/cases/floorplan_pending_placed_below``),
on a row without exactly one placed figure
(``tests/cases/floorplan_pending_without_placed_figure``) and without the row
(``tests/cases/floorplan_pending_without_utilization``).

The outline's count leaves out the taps and the clock tree, which the
placed and final databases contain. In run r14 they take the final
database to 53.67%, as listed below.

===================  ==========  ======
Cells                Area (um2)  Points
===================  ==========  ======
Taps and end caps    343.0       0.57
Clock tree           303.2       0.50
Hold buffers         211.3       0.35
Repair               97.0        0.16
Ties                 10.7        0.02
===================  ==========  ======

The taps (11,763, of which 9,580 are the end caps of the 4,790 row pieces
between macros) and the tree alone exceed the one point, so the final
database misses the 53% limit whatever the hold repair leaves. This is an
open item.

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
stay within 2% on each rail at the workload's power, and the grid aims at
1.8%, because the SRAM power is an estimate.

Every SRAM has M5 straps of its own across its M4 supply rows, joined to the
core M6 straps, and the core M5 straps stop at its halo. The straps are
0.216 um wide, the next legal M5 width above the core's 0.12 um, at a pitch
of 2.4 um over the large macros and 1.2 um over the group-configuration and
link macros, which draw several times the current per area of the others.
The supply rows of a macro are 0.096 um M4 at a 0.768 um pitch, so every row
meets several straps (five across the group-configuration macro), and each
strap carries about 1 mA to an M6 crossing every 5.4 um. In run r07 a single
0.12 um core strap fed the group-configuration macro and the two link macros
above it, and the drop there was 2.54%. On the placed database of r07 the
new macro grid gave 1.51% (VDD) and 1.46% (VSS) in OpenROAD's analysis
under the sign-off's sources and powers.

In run r08 the sign-off still read 1.99% (VDD) and 2.09% (VSS) at the
group-configuration macro. That macro lies between two core M7 straps and
under no M8 strap, so its current ran along M6 to the next M7 strap and
climbed about 10 um on M7 before it reached M8. Two changes take that path
out. M8 runs at 10.8 um, half the M9 pitch, which costs no signal tracks.
The group-configuration macro has a grid of its own with short M7 straps
(0.288 um at a 2.16 um pitch) over its M6 crossings, joined to the M8
straps above, and the core M7 strap that enters its halo is cut there. The
new straps take 36 of the 129 M7 tracks over the macro, across 7.7 um of
height. On r08's final database with the grid rebuilt, OpenROAD's own
analysis (typical corner, uniform activity) put the worst drop at 1.16%
(VDD) and 1.08% (VSS), against 2.54% and 2.70% for the old grid under the
same method, which reads the macro about a quarter higher than the
sign-off does.

6.5 Clock tree
--------------

The clock tree is planned (``flow/clock_tree.tcl``) and built after
placement in place of the stock tree builder. Its levels are derived from
the sinks: 15,487 register clock pins, 25 SRAM clock pins and 40 clock
gates. A leaf buffer (BUFx12) drives at most 24 registers, about 30 fF at
the slow corner, and every buffer above it drives at most eight loads. Nine
cuts by count give 512 leaves of 23 or 24 registers, and a group whose
half perimeter exceeds 30 um (leaves) or 90 um (zone branches) is cut again,
so a buffer in a sparse region drives fewer and nearer loads. The levels
are listed below.

=============  =======  ===========  ==========================================
Level          Cell     Count        Position
=============  =======  ===========  ==========================================
Root           BUFx24   1            beside the clock pin, north edge
Spine          BUFx24   1            trunk line, under the clock pin
Repeater       BUFx24   2            trunk line, halfway to each branch
Branch         BUFx24   2            trunk line, west and east halves
Trunk          BUFx24   4            trunk line, quarters
Zone tap       BUFx24   8            trunk line, one per eighth of the sinks
Zone branch    BUFx16f  about 80     centre of its group, up to eight leaves
Leaf           BUFx12   about 680    centre of its group, up to 24 registers
Station        BUFx24   4            centre of a bank group's stations, fed
branch                               by an SRAM tap
Station leaf   BUFx12   32           centre of its group, 8 or 9 stations
=============  =======  ===========  ==========================================

The first three cuts are west to east, so the trunk runs along the middle of
the core (y = 72.4 um) with a tap for each zone of an eighth of the
registers. Every register path passes the same eight buffers. Each clock
gate is placed at the centre of its registers, replaces a zone branch and
drives leaves of its own of at most 20 registers. In run r08 the gated
leaves held up to 28 registers, and every clock pin over 60 ps of slew sat
behind one of them (a BUFx12 with 27 registers of scheduler channel 0). The gates are fed in groups of four by gate branches
from a trunk of their own at the root, because a gate delays the clock by
about two buffers.

The SRAM clock pins are fed one by one by SRAM branches (BUFx24), and lead
the registers by 90 ps at the slow corner. Eight SRAM taps (BUFx24) feed
groups of up to four branches, a west and an east half-trunk buffer feed
four taps each, and an SRAM trunk buffer at the root feeds the two halves.
Until run r20 one trunk buffer drove all 25 branches and their delay chains
over 300 um; in r20 the router laid 98 um of that net on M2 and M3 and two
delay inputs at its west end reached 326.7 ps of slew against the 320 ps
limit. With taps and halves no SRAM tree net reaches further than about
85 um from its driver (measured on r20's placement), and the two added
levels take time that the balance gives back, since every SRAM branch of
r20 had at least three delays in front of it. The macros' view asks for
50 ps of hold on every input, and a flop that drives a macro pin directly
delivers its data about 30 ps after its clock at the fast corner, so a
balanced SRAM clock needs two or more hold buffers on each of about 2,000
macro inputs. The lead is about 45 ps at the fast corner, which covers that
hold, and it costs the paths into the macros 90 ps of a period that they do
not need.

The 260 bank-group station registers (four groups of 65, placed as in
section 6.2 and listed in ``doc/bus_plan.rst``) lead the registers by the same
90 ps. Each group's stations are fed by eight leaves (BUFx12) of their own
under a station branch (BUFx24), and the four station branches hang on the
SRAM taps beside the SRAM branches, so the balance treats them as it
treats the macros. The paths into a station come from the store banks,
which lead by as much, and kept 166 ps of setup at global route in run r27;
the paths out of the stations run about 250 um west to the descriptor
commit in the core and missed setup by up to 72.5 ps there (-58.3 ps
routed, -15.1 ps after the ECO). With the station lead, the same placed
database reads -0.0 ps at the clock-tree stage and -3.1 ps at the end of
global route's setup repair (run r28); a lead of 60 ps still stood at
-28.0 ps in that repair. The earlier stations shorten the hold of their
outputs, and r28's tree stage and global route inserted 2,018 and 879 hold
buffers, against 1,868 and 416 in r27. In run r29, main's RTL on a placement
of its own, they inserted 2,231 and 849, and the ECO's first round 880
more at the command-port registers, whose hold at FF read -27.4 ps on the
routed database against the port budgets (3,981 in the final database).

After legalization a balance step measures the mean clock arrival of every
zone branch, clock gate and SRAM driver with placement parasitics, and
delays the early ones toward the latest (less the SRAM lead) with chains of
BUFx2 in front of their inputs, in up to four rounds. The tree cells are
SLVT, which shortened the insertion delay by a tenth in trial runs. The
scan chains are then reordered so that consecutive flops share a clock leaf
where they can (``flow/scan_reorder.tcl``), which leaves about 1,070 scan
links between leaves out of 15,487.

The targets of the tree are a skew of at most 50 ps and an insertion delay
of at most 350 ps at SS over every register and SRAM clock pin, a clock
slew of at most 60 ps at SS, TT and FF, and at most 1,500 hold buffers
(``make clock-targets``). In run r08 (routed, extracted, SS) the registers
see 340.3 to 416.7 ps (76.4 ps of skew) and the SRAM pins 266.8 to 294.4 ps,
the clock slew reaches 65.9 ps at SS and 60.1 ps at TT, and hold repair
added 2,496 buffers (7,509 in r07 with the stock tree). The SRAM lead puts
the skew over both kinds of pin at 149.9 ps by design. These are open items.

The hold buffers of r08 were traced to their worst hold endpoint. About
1,600 sit on paths from input ports to register data, which the ports' hold
budgets set, and about 1,060 on scan inputs, 780 of them on links whose
capture clock is no later than the launch clock, so that the hold time and
uncertainty alone ask for a buffer. About 16 sit between registers and none
on SRAM inputs. Clock skew therefore causes at most about 120 of them, and
no tree reaches 1,500 hold buffers while the port budgets and the hold
uncertainty stand. Trial trees on the placed database of run r09 (one
repeater level less, the spine between the branches, balance by resizing,
an SRAM lead of 60 ps) cut the register skew from 56.5 to 47.2 ps and the
latest register by 13.7 ps, but added 30 to 390 hold buffers or moved the
worst setup path into a queue-descriptor macro, and none was taken. With
the 50 ps of macro input hold, a lead of about 60 ps at SS is needed, so
the skew over registers and SRAM pins together stays near 110 ps, about
60 ps over its target, whatever the tree.

A third attempt (run r11) read the tree on the placed database of run r10.
The balance had sized its chains with an assumed step of 15 ps a delay,
while a BUFx2 in a chain gives about 20 ps, so the congestion-group gates,
with chains of six or seven, overshot to 423.0 ps against a target of
384.2 ps. The balance now places one delay on every early branch in the
first round and then takes each branch's step from the measured delay of
the buffer in front of it. At the clock-tree stage, with placement
parasitics, this cut the register skew from 59.6 to 42.7 ps and the latest
register from 426.3 to 401.3 ps, and raised the hold buffers from 1,806 to
1,982. Putting the registers that capture input ports on earlier zones, or
taking the gate trunk off the root net, did not help the targets.

Run r14 (routed, extracted, SS) gives a skew of 128.3 ps over registers
and SRAM pins (276.0 to 404.3 ps), an insertion delay of 404.3 ps and a
clock slew of 54.5, 49.7 and 48.2 ps at SS, TT and FF, which meets its
limit. Of its 2,898 hold buffers, the tree stage's repair inserted 1,982
at a margin of 10 ps and global route's 912 at 15 ps, and the ECO 4.
Traced back to the cell that drives each chain, 1,685 of them lie on paths
from input ports, 987 behind flops (nearly all on scan inputs) and 226
behind other logic.

The ECO stage on the routed database uses the tree for setup as well. A
register that starts a failing setup path in a round's extraction, and
whose own inputs have at least the gain and 10 ps to spare, takes its clock
from the input of the buffer that drives it. This is the leaf buffer's
input, or, once the register is on a zone net, the zone buffer's input
where a balance delay drives it. Registers at the ports keep their place
in the tree, because the port budgets count from it. One such move gains
28 to 37 ps at SS, and the zone net that takes the register comes out
about 5 ps later (runs r26 and r27, 30 registers in four rounds).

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
twelve runs, listed in ``design.json``, and a run may carry several tests.
The run ``test=workload`` is the sustained even mix over 256 queues and
prints the mix figure, and ``test=latency`` prints the dequeue latency.
``test=bank_stride`` prints the rate of a stream to one queue-descriptor
bank, which is an open item. The directed tests of the second review of
the plan are ``test=double_append``, ``test=group_change`` and
``test=short_reset`` (DR-23 to DR-25), and ``test=group_change`` ends with
an enqueue that races a group move and reads back both groups' averages. ``test=held_queue_wait`` asserts the
bound of the wait of DR-05, ``test=slots`` times the grant of the last
never-used slot (DR-20), and ``test=store_bursts`` measures the grant rate of
dequeue bursts on one store bank, up to whole banks from a full store, and
two and three bursts on different banks back to back (DR-21). Both tests
failed on the frozen RTL and pass since the fixes of the slot pool.
``test=store_room`` holds the write buffer near its whole room on three
bursts in a row. ``test=store_refill`` asserts that enqueues from a bank map
run at one per cycle, after a pause and straight after a dequeue burst on the
same bank. The burst takes every length from 1 to 64 and twelve longer ones
up to the whole bank of 252, and eight of these lengths are repeated with 1 to
8 idle cycles before the enqueues. The test prints the longest wait over all
of them. ``test=store_free_list`` measures enqueues from a one-bank free list
in the store (DR-26), and that rate is an open item. It also runs enqueues
straight after a whole-bank dequeue burst and a shorter one on a second
bank (24, 56, 88, 100 and 116 dequeues), and fails below that rate.

The rule of section 2.1 that every clock gate is closed while the block is
idle is not checked by the testbench. A gate that opens in more cycles than
needed changes no output, because each gated register then loads its own
value, and the testbench sees the block only at its ports and must not
reach inside it. A check of the gates' enables by hierarchical reference
passed all twelve runs and failed every run with the channel gates forced
open, but the sign-off's design check refuses such a reference, and the
mutated netlist has no hierarchy to reach. The mutation check's draw on
the RTL laid out in run r28 therefore keeps a channel gate enabled in every
cycle as a survivor (mutant 31). The lines that the slot pool's readiness
mend added move the draw, which on main's RTL (run r29's sign-off) no
longer holds that mutant; the weakness is the same, since no test fails
with a channel gate always enabled.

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
                                               plan meets setup, slew, layers and
                                               spacing, and every register path longer
                                               than a third of the core belongs to one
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
The changes since then are those of DR-20, DR-21 and DR-26 in the slot pool
and the store (section 4.5) and the averaging weights of the commit (section
4.6), each made for a failing test of the testbench.
Coverage of lines and branches is checked in continuous integration from
the freeze on.

The open items are listed in ``signoff/pending`` and in the README.
