.. ===========================================================================
.. r18_bank_maps.rst : bank maps for one-bank dequeue bursts (DR-21)
.. ===========================================================================

=======================================================
r18: bank maps for one-bank dequeue bursts (DR-21)
=======================================================

1. Cause and change
===================

In a dequeue burst whose store reads all fall in one bank, every released
slot lies in that bank, and each free-list node of five slots had to be
written into the bank that the burst read in every cycle. The nodes waited
in the write buffer, and after 71 dequeues the pool's overflow guard held
grants for 5 cycles at a time (``test=store_bursts``, run r14)::

    BENCH FAIL edge 18661: dequeue burst of 90 on store bank 2: grant 72 in cycle 18607, 5 cycles after the one before

A node whose five slots share a bank is now parked in one of two bank maps,
256-bit vectors over the rows of one bank, and returns through a drain
register as a node once its bank is not read (section 4.5 of the
specification). The RTL change was made in four steps, each for a failing
run of the bench:

========  =====================================  ==============================
Commit    Change                                 Failing run it answered
========  =====================================  ==============================
f306cc6   two bank maps behind the spill         burst of 90 on bank 2 (0.918)
          register
e7a9581   map nodes in a drain register of       252 on bank 2, then 252 on
          their own                              bank 3 (0.988, grant 316)
366ddb9   unread banks drained ahead of the      252, 60 / 126 / 192, 252 on
          free-list head's, fewer-rows map       three banks (0.979, 0.959,
          first, rows taken in the drain cycle,  0.963); global route of
          map chosen at spill time               e7a9581 (-30.6 ps)
========  =====================================  ==============================

The testbench parts were written from the specification on their own
branches and merged: whole-bank bursts from a full store, two and three
one-bank bursts back to back, and a change of bank between two bursts with
one enqueue in the second (``test=slots``).

2. Function
===========

The sign-off's function checks on the merged tree (``signoff run ... --only
design,bench,coverage,mutants -j 3``):

===========  ======  =========================================================
Check        Result  Figure
===========  ======  =========================================================
bench        pass    all twelve runs; every store burst at 1.000 per cycle
coverage     pass    lines 1,336 of 1,336, branches 457 of 457
mutants      pass    28 of 30 and 19 of 20
===========  ======  =========================================================

Three mutants survive. A write buffer that counts one entry too many
(``kauri_qm_store_write_buffer.sv``) and a bank map whose second row of a
cycle is written into the wrong place of its node register (map 1 of
``kauri_qm_slot_pool.sv``) are not caught. The test of a change of bank
caught the first on the RTL of ``bad14f7``, whose write buffer still
drained the lowest word when every word was of a read bank or of the
free-list head's bank; with that fixed it no longer fills the buffer far
enough. The third survivor enables channel 3's clock gate in every cycle,
which changes no output, because every gated register then loads its own
value. The bars are 26 of 30 and 14 of 20.

Two sweeps were run on copies of the testbench with one line changed, and
are not runs of the committed bench:

* The middle burst of the three-bank part of ``test=store_bursts``
  (``MIDDLE_LENGTHS``) from 6 to 252 in steps of 6 and at 0 to 3, 66, 69 to
  75 and 109 to 113. Middle bursts of 69 to 111 dequeues hold grants for 2
  cycles a few times (0.988 at 71 to 75, 0.985 at 78 to 102, 0.998 at 69,
  70, 108 to 111); every other length runs at 1.000. When the third burst
  starts, both maps hold rows, the third bank's nodes fill the write
  buffer, and map nodes wait for room. This stands in ``signoff/pending``
  (``store_three_bank_commands_per_cycle``).
* The change of bank in ``test=slots`` with first bursts of 160 to 252
  dequeues in steps of 4 and the enqueue 34, 38, 42, 46 and 150 dequeues
  into the second burst: all 120 streams run at 1.000.

3. Area
=======

Synthesis gives 107,059 cells and 13,611.8 um2 (run r14: 100,160 cells).
The store grew by 6,378 cells, 662 flops and 823 um2 over run r08's table.
With flops at scan area the cells fill the fixed core to 53.47% before
placement, against the outline's 52.07%.
