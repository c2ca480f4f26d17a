.. ===========================================================================
.. design_review.rst : review findings of the plan and their coverage
.. ===========================================================================

==============================
Kauri-QM design review
==============================

1. Findings
===========

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each finding below has the failing case,
its severity, the fix that the specification adopted, and the test or run
that covers it. Testbench runs are named by their ``+test`` argument, and
model checks by their model (section 7 of the specification).

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Two enqueues to one queue granted in consecutive cycles. The second
       merges before the first commits, writes its word over the first's slot
       and loses a frame and a slot.
     - high
     - Final merge at commit from the previous commit, else the newest table
       entry, else the copy read at stage 3. The table holds the last four
       commits.
     - ``test=back_to_back``; pipeline model
   * - DR-02
     - An enqueue into an empty queue is held in the store write buffer by
       reads of its bank, and an immediate dequeue reads the stale word.
     - high
     - Every store read compares its slot with the write buffer and the
       same-cycle write and takes the newest word. Bank is slot[3:0].
     - ``test=back_to_back``; pipeline model
   * - DR-03
     - A re-append writes a link in the cycle in which a pick prefetches the
       same link from the 1R1W macro, so a queue is stranded.
     - high
     - The pick removes the queue. Pop and appends on one list in one cycle
       are applied together, and a link write is forwarded to a same-word read.
     - ``test=scheduling``; pipeline model
   * - DR-04
     - The second dequeue of a queue waits for the first's commit, one frame
       every 4 to 5 cycles.
     - medium
     - The queue returns to its list at stage 3 and the next dequeue takes its
       head from the returning next pointer. Picks of one queue are 3 cycles
       apart.
     - ``test=back_to_back`` (spacing measured)
   * - DR-05
     - A dequeue waits on another queue's last frame although that queue
       cannot come back.
     - medium
     - Partly fixed. The plan's flag per queue (more than one frame) could not
       be used, because eligibility is registered (DR-18) and cannot see an
       enqueue that commits in the cycle before the pick (DR-16). A held queue
       keeps its work queue active for at most three cycles, against five
       before the fix. The wait spans the first dequeue's descriptor read,
       its count decision and the return, one cycle longer than the
       descriptor read alone, and stays an open item.
     - ``test=held_queue_wait`` asserts the bound of three cycles (waits of
       3, 2 and 1 cycles for dequeues 1 to 3 cycles after the pick, none
       from 4); ``test=scheduling``
   * - DR-06
     - Reset in mid-traffic leaves gated group and scheduler state out of
       reset. A random generator reset to zero locks.
     - high
     - The internal reset enables every clock gate. The generator resets to
       ``16'hACE1``.
     - ``test=reset``; ``make four-state`` on the RTL and the final netlist
       (run r07, pass)
       (run r06)
   * - DR-07
     - A port accepts a transfer at the edge at which the reset clears its
       skid buffer.
     - medium
     - The block runs from ``rst_n`` retimed by one register, and the ready
       registers take the raw ``rst_n``.
     - ``test=reset``
   * - DR-08
     - After the store drains into its free list, back-to-back enqueues run at
       0.5 per cycle or are discarded with slots free.
     - high
     - A free-list node holds four slot numbers and a link, so one read gives
       five slots, and the refill starts early.
     - ``test=slots``
   * - DR-09
     - Reconfiguration of a queue with frames or commands in flight corrupts
       lists and group counts.
     - high
     - Channel, work queue and group change only on a disabled empty queue,
       else ``QUEUE_BUSY``. Enable allocates only without a slot.
     - ``test=configuration``
   * - DR-10
     - A threshold write at commit collides with stage-3 reads of the
       single-port group macro.
     - medium
     - The macro is read or written only in stage 3 of the command that uses
       it, so decisions follow grant order.
     - ``test=congestion``
   * - DR-11
     - The cell area was underestimated, so the core could not hold the
       logic.
     - medium
     - The outline is derived from the first synthesis at 52% utilization.
     - First synthesis count and placed utilization in the run records
   * - DR-12
     - The east buffers did not fit a 16 um zone.
     - high
     - East zone of 40 um, buffers written in place.
     - ``test=hold``; ``make layout-targets``, east zone density 47.8%
       placed and 50.5% final (run r07)
   * - DR-13
     - The WRED multiply, compare and select did not fit one cycle.
     - medium
     - Partial products in stage 4, final add merged with the random compare
       in stage 5.
     - ``test=congestion``; routed timing of the congestion-group
       endpoints, +34.0 ps at worst at SS (sign-off, run r07)
   * - DR-14
     - A stream of commands to different queues of one queue-descriptor bank
       runs at 0.5 per cycle once the table is full.
     - medium
     - None within the required macros. The requirement stays and the item is
       open.
     - ``test=bank_stride`` prints the figure (0.572 per cycle for a long
       enqueue stream over 32 frame queues of one bank); listed in
       signoff/pending

2. Findings of later reviews
============================

Later cases found by reading the plan are listed below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - A queue with two frames gets three back-to-back dequeues. The second's
       stage-3 count does not include the first, which commits later, so the
       queue returns again and the third takes the empty tail slot.
     - high
     - At stage 3 the count subtracts the same queue's dequeues ahead that
       are not yet committed, and adds an accepted enqueue committing in that
       cycle. The queue returns only if a frame remains beyond this one.
     - ``test=back_to_back``; pipeline model
   * - DR-16
     - Found by the pipeline model. A dequeue picks queue A while the second
       of two enqueues to A commits in the same cycle. The holder keeps the
       old flag, so the next dequeue sees an empty channel and is answered
       ``DEQ_EMPTY`` although A holds a frame.
     - high
     - A held queue keeps its work queue active whatever its frame count.
     - pipeline model; ``test=back_to_back``
   * - DR-17
     - Found by the pipeline model. Eligibility that ignores a return landing
       in the same cycle cannot re-pick a lone queue in the third cycle that
       the interface promised.
     - medium
     - The interface states the fourth cycle (DR-18).
     - ``test=back_to_back`` (spacing measured)
   * - DR-18
     - Found by the first placement. The arbiter's grant depended on the
       scheduler's eligibility, the slot pool and the table through deep
       logic, and fed the scheduler and pool again: 478 ps short of the
       1.111 ns clock.
     - high
     - Every eligibility input of the arbiter is a register or a select of two
       registers by the stage-1 registers. Only the arbiter uses the grant.
       A queue is picked again from the fourth cycle after its dequeue.
     - placed timing in the run records; ``test=back_to_back``
   * - DR-19
     - Found by the four-state simulation on the placed netlist. Two scan
       chains ended on east-buffer entries without reset, so ``scan_out[6]``
       and ``scan_out[7]`` were unknown in functional mode until a word had
       passed through channel 0.
     - medium
     - Stitching ends every chain on a flop with a synchronous reset.
     - ``make four-state`` on the placed database (run r06)
   * - DR-20
     - Found by the testbench. With every other slot in use, an enqueue that
       takes the last never-used slot is granted one cycle late, a wait that
       the interface does not list.
     - low
     - The readiness for slot-taking commands assumed a grant in every
       cycle in which one was possible, so at the last free slot it fell
       after every idle cycle. It is now registered for a cycle with and
       for a cycle without a slot-taking grant, and the stage-1 register
       selects between them.
     - ``test=slots`` (each of the last 20 never-used slots granted in the
       cycle after its transfer)
   * - DR-21
     - Found by reasoning, then run. A long burst of dequeues whose store
       reads fall in one or two banks keeps the words written to those banks
       in the write buffer, which can fill and hold grants.
     - medium
     - Bursts on two banks ran at one command per cycle. In a burst on one
       bank every released slot lies in the read bank, and a free-list node
       must be written into a slot that it names, so the nodes waited in
       the write buffer and grants were held 5 cycles at a time after 71
       dequeues (0.918 commands per cycle over 90). A node whose five slots
       share a bank is now parked in one of two 256-row bank maps and
       written back as a node once its bank is not read, from a drain
       register of its own (section 4.5 of the specification). The maps
       take 662 flops and about 6,400 cells (823 um2 at synthesis),
       where keeping the nodes as words would have taken about 2,900 flops.
       Three bursts on three banks in a row from a full store then held
       grants for 2 cycles a few times when the middle burst was 68 to 111
       dequeues long (0.985 at worst, run r18), because a node register of
       five rows let a map empty at only 1.67 rows per cycle. The register
       now has six rows and takes two rows in every cycle, also around a
       drain (16 flops).
     - ``test=store_bursts``: bursts of 70 and 90 on one bank, 252 on one
       bank from a full store, 252 on bank 2 then 252 on bank 3, and 252,
       then 60, 72, 90, 108, 126 or 192, then 252 on three banks, all at
       1.000; every released slot comes back. ``test=store_room``: 252, 66
       and 252 on three banks with every grant in the cycle after the one
       before. A sweep of the middle length from 0 to 252 in steps of 6 and
       from 60 to 132 in steps of 1 runs at 1.000 throughout.
   * - DR-22
     - Found at layout. The outline of run r07 made the core 3:1 (425.52 x
       142.02 um), which left the die at 2.94 : 1 once the margins were
       added, while the plan asks for a 3:1 block.
     - low
     - The die is 3:1 (434.16 x 144.72 um, core 429.84 x 140.40 um at
       52.1%), fixed before the outline was locked.
     - ``make check-floorplan`` (die ratio and size); sign-off goal
       ``die_area_um2``
   * - DR-23
     - Second review, case 2. An enqueue's commit append and the return of a
       dequeue granted two cycles later write two links in one cycle, to one
       work-queue list or to two lists whose old tails lie in one link macro.
       A lost link would strand the queues behind it.
     - high
     - The pick and both appends are applied together, the commit append
       first, and a link write that cannot go to its macro waits in a buffer
       that link reads search (section 4.4 of the specification).
     - ``test=double_append``: gaps of 0 to 5 cycles over four layouts of the
       old tails and a burst that queues link writes; every frame is
       dequeued once and in order
   * - DR-24
     - Second review, case 3. A group change, an enable and an enqueue from
       port 0 back to back could judge the enqueue by the old group.
     - medium
     - Section 5.2 of the interface makes an enqueue granted one to three
       cycles after a queue-configuration write see the old enable and
       group, and from the fourth cycle both new values. An enqueue granted
       just after a disable and a move sees the queue enabled in the old
       group, is decided there, and is charged to the new group, whose
       average moves by its own weight. The commit takes the weight from
       flops that follow every group-configuration write (``ff35450``,
       section 4.6 of the specification); before, it took the old group's.
     - ``test=group_change``: enqueues 1 to 5 cycles after the enable, between
       a full and an open group; DISABLED at 1 to 3 cycles, the new group's
       decision from 4. It ends with a disable, a move and an enqueue on
       consecutive cycles between groups of weights 1 and 6, and reads both
       averages back
   * - DR-25
     - Second review, case 4. After a one-cycle reset the command ports could
       accept transfers during the initialization sweep.
     - high
     - The ready registers of the command ports take the raw reset, so each
       is low at every edge at which the retimed core reset acts, and the
       ports stay not ready until the sweep ends (section 2.2 of the
       specification).
     - ``test=short_reset`` (one-cycle resets at four points in traffic, one
       during the sweep) and the testbench's check at every reset that no
       ready is high in the 256 cycles of the sweep
   * - DR-26
     - Found by a probe of the testbench after DR-21. From a store whose
       free slots all lie in one bank, each enqueue writes that bank and
       every fifth also reads a free-list node from it, 1.2 accesses per
       enqueue of a single-port bank. Enqueues that follow a one-bank
       dequeue burst directly find the pool empty while the free slots are
       parked in a bank map.
     - medium
     - Partly fixed (``1e9d625``, ``48867e6``). A map node goes to the store only while
       both maps are in use. With one map in use it stays in the drain
       register and refills the pool directly, so 100 enqueues into the
       bank run at one per cycle (was 0.868) and the wait after a dequeue
       burst of 100 is 3 cycles (was 14). A sweep of burst lengths then
       found waits of up to 7 cycles (a burst of 16) on that RTL. They came
       from a spill made with the last releases of the burst, which took back a node
       that had just landed, and from refills that waited for the spill or
       landed against the room check. A spill is now made only if the
       supply with the releases due stays above the refill level, a refill
       only if the room check holds with the release of its cycle, and a
       map node refills the pool while a spill is held, so the wait is 0
       cycles for every burst length (section 4.5 of the specification;
       built and signed off in runs r23 and r24). A map node also refills
       the pool whenever it wants one while both maps are in use
       (``e5d825a``, built in runs r25 to r29), and a node that the pool
       takes from the drain register counts in the next cycle's readiness
       (``be4ddd7``, built and signed off in run r29), so enqueues straight after a
       whole-bank burst and a shorter burst on a second bank run at 1.000
       (were 0.654 to 0.900, with waits of up to 53 cycles), and so do
       enqueues from one port after a one-bank burst of any length. A long stream from a one-bank
       free list in the store, which is left only after both maps were in
       use, stays open.
     - ``test=store_refill``: 100 enqueues into bank 2 from a bank map of
       bank 2, every grant in the cycle after the one before; enqueues
       straight after dequeue bursts on bank 2 of every length from 1 to
       64 and twelve longer ones up to 252, eight of them also with 1 to 8
       idle cycles between, and these lengths again from port 1 alone, with
       no held grant. ``test=store_free_list``: 100 enqueues from
       a free list of bank 2 in the store, and 100 enqueues after a
       whole-bank burst on bank 2 and 24 to 116 dequeues on bank 3, each at
       least 0.868 per cycle. Every
       descriptor checked at its dequeue
