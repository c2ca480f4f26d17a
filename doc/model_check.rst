.. ===========================================================================
.. model_check.rst : Murphi model checks of the queue manager
.. ===========================================================================

==========================
Kauri-QM model checks
==========================

Two Murphi models check the queue state of Kauri-QM: the frame queues as
linked lists with a preallocated tail slot, the free slot pool with its
bypass, and the work-queue lists of one channel. The operations model has no
timing. Its events can happen in any order that the design allows. The
pipeline model steps the block one clock cycle at a time, from stage s1 to
stage s7. Both are checked with Rumur (Debian package ``rumur``). The
verifiers are compiled with ``cc -O2 -mcx16 -pthread`` and run on 4 threads.
``make -f model/model.mk model`` builds and runs both into ``build/model/``.
The target is not part of CI.

1. Operations model
===================

``model/murphi/kauri_qm_operations.m`` holds two frame queues, one channel
with two work queues and four slots. Both queues are enabled at reset and
own their first slot, so two slots hold frames at most. Up to four commands
are in flight. They enter a window in grant order and leave it at commit,
oldest first. The events are listed below.

===========================  ================================================
Event                        Effect
===========================  ================================================
enqueue granted              enqueue joins the window
dequeue presented            a dequeue waits at its port
dequeue granted              pick: pops the head of the winning work queue,
                             or answers empty. A winner that is active only
                             through held queues is a wait
dequeue decides              frames left for it, return to the work queue
                             when two or more, head slot
dequeue reads the store      word of the head slot, newest buffered copy first
enqueue commits              word to the write buffer for the old tail, new
                             slot from the pool or the counter, append rule
enqueue discarded, no slot   ``NO_SLOT`` when all slots are in use
dequeue commits              head from the next pointer, slot back to the
                             pool, frame delivered
buffered word written        the buffer writes one word into its bank
===========================  ================================================

Decisions are made in grant order. A decision waits until an older found
dequeue of the same queue has read its word, because it takes its head slot
from that word. The queue's frame count at a decision is the committed count
less the found dequeues that have decided and not committed. An enqueue
appends its queue at commit when no dequeue of it is held and that count
was zero. The new slot at an enqueue may be any free slot. A start state is
given for each layout: both queues in work queue 0, and one queue in each.

2. Pipeline model
=================

``model/murphi/kauri_qm_pipeline.m`` has one rule, a clock cycle. Its
parameters are the command that enters the port in that cycle (none, an
enqueue to either queue, or a dequeue) and whether the store write buffer may
drain. The command is granted from the port when it is eligible and waits
there otherwise. The model holds the units below, with the timing of the
micro-architecture.

=========================  =================================================
Unit                       Contents
=========================  =================================================
Command stages             s1 to s6, with the queue, the pick result, the
                           holder flag, the merged copy, the head slot and
                           the store word. s7 holds the enqueue word write
Queue descriptors          one macro bank for both queues (read in s2, data
                           in s3), a table entry per queue with its commit
                           age, the previous commit for the self-bypass
Merges                     s3 copy from the table or the macro, s5 lookup,
                           final merge at s6 from the previous commit, else
                           the s5 hit, else the s3 copy
Dequeue decision at s3     ``avail = n3 + e6 - d6 - d4 - d5``, return when
                           ``avail >= 2``, head from the s6 next pointer
                           when s6 holds a found dequeue of the queue
Store                      four slots in two banks, read in s4, a write
                           buffer of three words drained into a bank that
                           is not read. The read is compared with the
                           buffer and with the arriving s7 write
Slot pool                  first-in first-out pool with the bypass of a
                           released slot, counter of never-used slots
Scheduler                  head, second and tail per work queue, links
                           with a buffer of two waiting link writes that
                           reads search, holders in s2 and s3, flags,
                           ``chan_eligible``
=========================  =================================================

A pop, the s6 append and the s3 return are applied in that order within one
cycle. Two work queues of one channel give strict priority only. The
write-back writes the lowest dirty entry when s2 does not read the bank. A
clean entry outside the last two commits is dropped at once, which is the
worst case for the merges (the design keeps the last four). A dequeue that
waits at the port for more than four cycles is an error, because it waits
only for picks made before it.

3. Invariants
=============

The two models check the same properties, listed below. A state that breaks
one, and an event that a state does not expect, stop the run with a trace.

=====================  =======================================================
Property               Check
=====================  =======================================================
Slot ownership         every slot is free (in the pool or not yet counted)
                       or is one position of one queue, exactly once
Descriptor data        walking each queue from its head gives the words of
                       its frames in enqueue order, none undefined. A
                       released word is made undefined, so a stale read shows
Delivery               a dequeue's head slot is the head at its commit, and
                       its word is the next frame of its queue
Order                  frames leave each queue in enqueue order, each once
Listing                a queue is listed or held at most once, and exactly
                       while it holds a frame that no dequeue has taken
Pick                   a picked queue has a frame (``avail >= 1``), no queue
                       is picked again within three cycles, and a wait never
                       reaches the pick in s1
Empty answer           ``DEQ_EMPTY`` only while no queue of the channel has a
                       frame that no dequeue has taken
Deadlock freedom       operations: from every state a waiting dequeue can be
                       granted (Rumur liveness). Pipeline: a waiting dequeue
                       is granted within four cycles
=====================  =======================================================

4. Results
==========

The runs below were made with ``make -f model/model.mk model`` on 4 threads.
The pipeline count varies by about one percent between runs, because the
threads reach some states at different depths within the bound.

===========  ======================  ==========  =========  ================
Model        Bound                   States      Time (s)   Result
===========  ======================  ==========  =========  ================
Operations   none (complete)         2,363,898   32         no error
Pipeline     30 cycles after reset   8,134,611   131        no error
===========  ======================  ==========  =========  ================

The cases of the design review are reached within the bound: two enqueues
back to back on one queue, a dequeue then an enqueue, an enqueue into an
empty queue with an immediate dequeue while the store word is still
buffered, a pop and an append on one list in one cycle, and three dequeues
of a two-frame queue, the third of which must be answered empty. To show that
the checks see these hazards, each fix was removed in turn from a copy of the
pipeline model. Every copy failed, as shown below.

=====================================  ===================================  ==========
Fix removed                            Failure found                        States
=====================================  ===================================  ==========
self-bypass at the final merge         queue appended while listed          11,097
store read compared with the buffer    dequeue delivered a stale word       104,808
``e6`` in the s3 decision              listing invariant broken             39,706
holder flag with the same-cycle write  empty answer with a frame left       21,259
``chan_eligible`` with the s6 commit   wait reached the pick in s1          24,227
=====================================  ===================================  ==========

5. Counterexamples
==================

5.1 Holder flag written in the cycle of the pick
------------------------------------------------

The first pipeline run broke the empty-answer property after 13,874 states.
The holder flag is captured from the flag array at the pick, and the array is
written at commit. When the commit that sets a queue's flag falls in the
cycle of its pick, the holder keeps the old value. The trace is given below
in grant cycles, with both queues in one work queue and queue B empty.

=====  ===========================================================
Cycle  Event
=====  ===========================================================
0      enqueue 1 to A granted
1      enqueue 2 to A granted
5      enqueue 1 commits, A holds 1 frame and joins its work queue
6      dequeue 1 granted, picks A. Enqueue 2 commits in this cycle,
       A holds 2 frames and its flag is set. The holder takes the
       flag from the array before the write, so it holds 0
7      dequeue 2 granted. The work queue is empty and the only
       holder has flag 0, so no work queue is active and the
       dequeue is answered ``DEQ_EMPTY``
8      dequeue 1 decides with ``n3 = 2`` and returns A
=====  ===========================================================

The empty answer breaks the third rule of section 6.3 of the interface
specification, because A is picked by an earlier dequeue and holds a further
frame. With the flag forwarded into the holder the same trace, with A in work
queue 0 and the other queue in work queue 1, reaches the pick of dequeue 2 as
a wait. ``chan_eligible`` had granted it at cycle 6 from the flag array,
which still read 0.

The fix is the rule below, and the pipeline model holds it.

* The flag that a pick captures for its holder is the flag written by the
  commit of the same cycle when that commit is to the picked queue, and the
  array otherwise.
* ``chan_eligible`` counts a holder in s2 or s3, and the queue that the s1
  pick pops, as active when its flag is set or when s6 holds a commit to that
  queue. This uses registers only and may hold a dequeue back one cycle more
  than needed.

With the fix, dequeue 2 of the trace is held back until A is listed again and
then takes the second frame of A. The testbench case is:
two enqueues to an empty queue granted at cycles 0 and 1 and two dequeues on
its channel granted back to back from cycle 6, with the queue alone in its
work queue and again with an empty queue of the channel in a lower work
queue. The second dequeue must give the second frame and never
``DEQ_EMPTY``.

5.2 Spacing of two picks of one queue
-------------------------------------

Section 6.3 of the interface specification lets a frame queue be picked again
from the third cycle after the grant of the dequeue that picked it, and
section 7 says that a second dequeue from one queue waits two cycles. The
pipeline model never reaches that spacing. A copy of it with an error on a
pick three cycles after a pick of the same queue ran to 24 cycles after
reset (2,626,837 states) without reaching it, while the same error at four
cycles was reached after 69,145 states. When the picked queue is the only
queue of the winning work queue, the first dequeue returns it at the end of
s3. ``chan_eligible`` in that cycle still sees the holder in s3 with its flag
set and an empty list, because returns landing in the cycle are ignored, so
the second dequeue is granted one cycle later than the specification allows.
Its wait is three cycles.

One of the two rules below must be chosen.

* ``chan_eligible`` counts a work queue as not empty when the dequeue in s3
  returns its queue to it in this cycle (``decide_return``). This puts the s3
  decision on the path to the arbiter.
* The interface specification states that a queue can be picked again from
  the fourth cycle after the first grant and that a second dequeue waits
  three cycles. One queue alone on a channel then gives a frame every four
  cycles.

The testbench case is: one queue alone on its channel with four frames and
four dequeues presented back to back, with the grant spacing measured and
compared with the figure of the specification.

6. Decisions in the models
==========================

The writer of the models had to fix the points below, which the
micro-architecture leaves open.

* The pop, the s6 append and the s3 return of one cycle are applied in that
  order. A pop reads the link of the old second only when the second is not
  the tail. Otherwise an append of the same cycle gives the new second
  directly, so a link is never read in the cycle in which it is written. A
  link write that waits for the write port is found by the reads.
* A released slot keeps its word in the hardware. The models make the word
  undefined at release, so that any later read of it counts as stale.
* The store read compares the buffer and the arriving write once, in s4. No
  write to a slot arrives after a read of that slot has been issued.
* The slot pool hands out the oldest free slot, and the counter only when the
  pool is empty. The operations model lets an enqueue take any free slot.
* The operations model shows that the append rule's condition of no held
  dequeue is implied by the frame count there, because a held queue always
  has a frame that no dequeue has taken.

7. What the models leave out
============================

The cuts below keep each run under five minutes. An earlier pipeline run with
three queues and eight slots explored 55.7 million states in 20 minutes
without an error and was stopped.

* Three frame queues in one work queue. A pop, an s6 append and an s3 return
  on one list in one cycle need three queues and seven slots, so the
  pipeline model checks each pair of them in one cycle but not all three.
  The link-write buffer is likewise never filled by two appends to a list of
  two or more queues.
* Depth. The pipeline model is checked for the first 30 cycles after reset,
  with at most four commands in flight and two frames per queue.
* The free list in the store, its spill and refill, and the ``slot_ready``
  stall. The pool holds every free slot in flops.
* Configuration, enable and disable, congestion decisions (a WRED discard has
  the same effect on queue state as ``NO_SLOT``), byte counts, weighted
  round-robin over work queues 2 and up, more than one channel, and the
  east credits.
* The table-full stall. With one table entry per queue the table cannot
  fill.
* Reset in mid-traffic.
