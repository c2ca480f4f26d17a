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
stage s7, with the registered eligibility of the arbiter. Both are checked
with Rumur (Debian package ``rumur``). The verifiers are compiled with
``cc -O2 -mcx16 -pthread`` and run on 4 threads. ``make -f model/model.mk
model`` builds and runs three checks into ``build/model/``: the operations
model, the pipeline model, and the pipeline model with three queues (the
link run). The target is not part of CI.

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

A picked queue is held from its pick to its decision. A held queue keeps its
work queue active whatever its frame count. Decisions are made in grant
order. A decision waits until an older found dequeue of the same queue has
read its word, because it takes its head slot from that word. The queue's
frame count at a decision is the committed count less the found dequeues
that have decided and not committed. An enqueue appends its queue at commit
when no dequeue of it is held and that count was zero. The new slot at an
enqueue may be any free slot. A start state is given for each layout: both
queues in work queue 0, and one queue in each.

2. Pipeline model
=================

2.1 Units
---------

``model/murphi/kauri_qm_pipeline.m`` has one rule, a clock cycle. Its
parameters are the command that enters the port in that cycle (none, an
enqueue to either queue, or a dequeue) and whether the store write buffer may
drain. The command is granted from the port when it is eligible and waits
there otherwise. It holds two frame queues, five slots and one channel with
two work queues of strict priority. The units are listed below, with the
timing of the specification.

=========================  =================================================
Unit                       Contents
=========================  =================================================
Command stages             s1 to s6, with the queue, the pick result, the
                           merged copy, the return decision, the head slot
                           and the store word. s7 holds the enqueue word
                           write
Queue descriptors          one macro bank for both queues (read in s2, data
                           in s3), a table entry per queue with its commit
                           age
Merges                     s2 lookup registered into s3 (this cycle's
                           commit, else the table, else the macro word).
                           Final merge registered at the end of s5 (this
                           cycle's commit, else the table, else the s3
                           copy). The commit starts from that register
Return decision at s3      ``avail = n3 + e6 - d6 - d5 - d4``, return when
                           ``avail >= 2``, registered and applied at the end
                           of s4. The head slot is the head of the s3 copy
Store                      five slots in two banks, read in s4, a write
                           buffer of three words drained into a bank that
                           is not read. The read is compared with the
                           buffer and with the arriving s7 write
Slot pool                  first-in first-out pool with the bypass of a
                           released slot, counter of never-used slots
Scheduler                  each work queue as two interleaved lists (head,
                           tail and fill per side, pop side, append side),
                           links with a buffer of two waiting link writes
                           that reads search, holders in s2 to s4
Eligibility                two registered answers, for a cycle without and
                           with a dequeue in s1, selected by the s1 register
=========================  =================================================

In one cycle the pop, the commit append and the s4 return are applied in that
order. The write-back writes the lowest dirty entry when s2 does not read the
bank. A clean entry outside the last two commits is dropped at once, which is
the worst case for the merges (the design keeps the last four).

2.2 Pick and eligibility
------------------------

The pick in s1 serves the first work queue that holds a queue or has a holder
in s2 to s4. Every holder keeps its work queue active, whatever its frame
count. A winner without a listed queue is a wait, which is an error, because
the arbiter must never grant such a dequeue. No winner gives ``DEQ_EMPTY``.

At the end of every cycle the model registers the two answers from the next
state of the lists. The dequeue that the arbiter grants in the next cycle
picks one cycle later. Its holders are then the pick made in this cycle, the
pick made in the cycle before and, for the second answer, the pick that the
s1 dequeue of the next cycle makes from the first listed work queue. A work queue counts as holding a
queue at that pick when it holds two queues now, or one that the next pick
does not take, or when the s3 decision of this cycle returns a queue to it.
The answer is true when every work queue of a holder, or a work queue ahead
of it, is sure to hold a queue. Appends that land in the next cycle are
ignored, so the rule is conservative.

A dequeue that is held back while no found dequeue is in s1 to s3 is an
error, because its own pick would meet no holder. A dequeue that waits at the
port for more than three cycles is an error, because it waits only for picks
made before it.

2.3 Link run
------------

With two queues every side of a work queue holds one queue at most, so no
link is written. The link run is the same model with three queues and six
slots, made by ``model/model.mk`` with ``sed``, so that one work queue (the
first layout) holds three queues and its links are written and read. Six
slots is the least that lists three queues at once.

3. Invariants
=============

The models check the properties below. A state that breaks one, and an event
that a state does not expect, stop the run with a trace.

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
                       while it holds a frame that no dequeue has taken or
                       is held. The lists are well formed, and the side
                       popped next is as long as the other or one longer
Pick                   a picked queue has a frame (``avail >= 1``), a wait
                       never reaches the pick in s1, and a popped side is
                       not popped again before its next head has arrived
Spacing                a pick of a queue held in s2 to s4, that is one to
                       three cycles after its last pick, is an error. A pick
                       four cycles after its last pick is a cover point that
                       must be reached
Empty answer           ``DEQ_EMPTY`` only while no queue of the channel has a
                       frame that no dequeue has taken
Deadlock freedom       operations: from every state a waiting dequeue can be
                       granted (Rumur liveness). Pipeline: a waiting dequeue
                       is granted within three cycles, and is never held
                       back without a holder ahead of it
=====================  =======================================================

A dequeue that is at the port when a return lands, with no other holder, is
granted in that cycle, by the last check of the table. It then picks the
returned queue four cycles after its last pick when that queue heads the first
listed work queue.

The pipeline model also holds the cover points below. Each must be reached,
or the run fails.

* A queue picked again four cycles after its last pick.
* A return decision that counts an enqueue committing in its cycle (``e6``).
* A pick and a return on one work queue in one cycle.
* A commit append and a return on one work queue in one cycle.
* A dequeue granted after a wait of three cycles.

4. Results
==========

The runs below were made with ``make -f model/model.mk model`` on 4 threads,
on a shared machine. The pipeline counts vary by about one percent between
runs, because the threads reach some states at different depths within the
bound.

=================  ======================  ==========  =========  ===========
Model              Bound                   States      Time (s)   Result
=================  ======================  ==========  =========  ===========
Operations         none (complete)         2,105,082   27         no error
Pipeline           28 cycles after reset   9,068,734   243        no error
Pipeline, links    18 cycles after reset   6,109,047   144        no error
=================  ======================  ==========  =========  ===========

Every cover point was reached in both pipeline runs. The four-cycle pick was
reached 173,298 times in the pipeline run and 51,352 times in the link run.
The four-slot version of the pipeline model, run without a bound, was stopped
after five minutes at 12.1 million states with half a million still queued,
and five slots give more states.

To show that the checks see the hazards, each fix below was removed in turn
from a copy of the pipeline model and checked with the same bound. Every copy
failed, as listed.

========================================  ================================  ======
Fix removed                               Failure found                     States
========================================  ================================  ======
``e6`` in the s3 decision                 listing invariant broken          25,812
store read compared with the buffer       dequeue delivered a stale word    52,349
s3 holder as an eligibility threat        pick met a wait                   38,178
every holder active (flag rule back)      pick met a wait                   32,724
this cycle's commit in the s2 lookup      listing invariant broken          31,986
this cycle's commit in the final merge    queue appended while listed        5,200
========================================  ================================  ======

The flag rule of the fourth copy counts a holder as active only while its
queue holds two frames or more.

The trace without ``e6`` is the following, counted in cycles in which the
command is in s1. Enqueues to queue 1 are in s1 in cycles 2 and 5, one to
queue 0 in cycle 3, and both queues are in work queue 1. The first enqueue
commits in cycle 7 and lists the queue. A dequeue picks it in cycle 8. The second enqueue commits in cycle 10,
when the dequeue is in s3, so the s3 copy shows one frame and the decision
without ``e6`` keeps the queue off its list. The append at that commit is
barred by the dequeue in s3. When the dequeue leaves s4 at the end of cycle
11 the queue holds a frame that no dequeue has taken and is neither listed
nor held.

5. Earlier counterexamples
==========================

5.1 Holder flag written in the cycle of the pick
------------------------------------------------

The first pipeline model counted a holder as active only when its queue held
a further frame, by a flag written at commit and captured at the pick. Its
first run broke the empty-answer property after 13,874 states. When the
commit that set a queue's flag fell in the cycle of its pick, the holder kept
the old value. The trace is given below in grant cycles, with both queues in
one work queue and queue B empty.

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

Forwarding the commit into the captured flag fixed that model, but it cannot
be carried over to the registered eligibility. The register for a pick is
written one cycle before the pick, so it cannot see an enqueue that commits
in the cycle before the pick. The copy with the flag rule in the table of
section 4 fails in this way. A dequeue picks queue 1 with one frame in cycle
8, and the eligibility registered at the end of that cycle sees a holder
without a further frame and grants a second dequeue. The second enqueue
commits in cycle 9. At the pick of the second dequeue in cycle 10 the holder
in s3 has its further frame and makes its work queue active with an empty
list, so the pick meets a wait.

The rule adopted counts every holder in s2 to s4 as active, whatever its
frame count, and the eligibility counts every such holder as a threat. The
flag is gone. In the trace above the second dequeue is held back until the
first has left s3 and then takes the second frame of A, four cycles after
the first pick. The testbench case is two enqueues to an empty queue granted
back to back and two dequeues on its channel granted back to back once the
first frame is visible, with the queue alone in its work queue and again with
an empty queue of the channel in a lower work queue. The second dequeue must
give the second frame and never ``DEQ_EMPTY``.

5.2 Spacing of two picks of one queue
-------------------------------------

The interface specification once let a frame queue be picked again from the
third cycle after the grant of the dequeue that picked it, with a wait of two
cycles for a second dequeue of one queue. The first pipeline model never
reached that spacing. A copy with an error on a pick three cycles after a pick
of the same queue ran to 24 cycles after reset (2,626,837 states) without
reaching it, while the same error at four cycles was reached after 69,145
states. The eligibility ignored a return landing in its cycle, so a second
dequeue was granted one cycle later than the specification allowed.

The return is now applied at the end of s4, and section 6.3 of the interface
specification states that a queue can be picked again from the fourth cycle
after the grant of the dequeue that picked it, with a wait of three cycles.
The eligibility takes the s3 decision as a register input, so a return that
lands in the cycle of the grant counts for it. The pipeline model checks both sides, as an error for a pick one
to three cycles after the last pick and as a cover point for a pick four
cycles after it. The testbench case is one queue alone on its channel with
four frames and four dequeues presented back to back, with a grant spacing
of four cycles.

6. Decisions in the models
==========================

The points below are not fixed by the specification and were chosen for the
models.

* The pop, the commit append and the s4 return of one cycle are applied in
  that order. A pop of a side with one queue empties that side, so an append
  of the same cycle sets its head directly and no link is read in the cycle
  in which it is written. A link write that waits for the write port is found
  by the reads.
* The next head of a popped side is read from the links at the pop and is
  marked as arriving for one cycle. A pick of that side in the next cycle is
  an error. The alternation of sides makes it unreachable.
* The append rule at commit checks for dequeues of the queue in s2 and s3
  only, as the specification gives it. A holder in s4 is covered by the frame
  count, because its own frame is counted by ``d4``.
* A released slot keeps its word in the hardware. The models make the word
  undefined at release, so that any later read of it counts as stale.
* The store read compares the buffer and the arriving write once, in s4. No
  write to a slot arrives after a read of that slot has been issued.
* The slot pool hands out the oldest free slot, and the counter only when the
  pool is empty. The operations model lets an enqueue take any free slot.
* The operations model applies a return at the decision. Its hold ends there,
  which covers every return timing of the pipeline.

7. What the models leave out
============================

The cuts below keep each run under five minutes.

* Depth. The pipeline model is checked for the first 28 cycles after reset
  and the link run for the first 18, with at most four commands in flight
  and two frames per queue.
* Three events on one work queue in one cycle. A pick, a commit append and a
  return on one list need three queues and seven slots, so each pair of them
  is checked in one cycle but not all three. The link run reaches link
  writes and link reads (seen with cover points in a copy of it), but not
  two link writes waiting at once nor a read found in the link write
  buffer. The link store is a buffer of waiting writes with one write port,
  not the staged two-bank store of the design.
* The s4 read was not seen to meet the arriving s7 write in these runs. The
  compare stays in the model.
* The free list in the store, its spill and refill, the bank maps, and the
  ``slot_ready`` stall. The pool holds every free slot in flops.
* Configuration, enable and disable, congestion decisions (a WRED discard has
  the same effect on queue state as ``NO_SLOT``), byte counts, weighted
  round-robin over work queues 2 and up with its hold-back of section 6.3 of
  the interface specification, more than one channel, and the east credits.
* The table-full stall. With one table entry per queue the table cannot
  fill.
* Reset in mid-traffic.
