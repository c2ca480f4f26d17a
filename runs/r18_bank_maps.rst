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

4. Build
========

A clean clone of ``e7a9581`` was started first and stopped after global
route, whose repair stayed at -30.6 ps on the write buffer's arrival path
(``u_store/u_write_buffer/entry_slot[0][37]``): the choice between parking
a node and offering it to the write buffer was made in the same cycle as
the offer. ``366ddb9`` makes that choice when the node is spilled.

Run r18 is a clean clone of ``366ddb9`` with an empty build folder and an
empty home folder, on the thread counts of r14 (``make final handoff``,
2:17:01, 23.2 GB at most; a CI run and bench probes shared the host for
part of it). The flow's figures at SS:

=====================  ==================  ==================
Stage                  r17 (``c9c5339``)   r18 (``366ddb9``)
=====================  ==================  ==================
Clock tree, setup      +17.8 ps            +9.1 ps
Global route, setup    -9.6 ps             -13.7 ps
Routed, setup / hold   -15.3 / +2.6 ps     -13.1 / -2.0 ps
ECO round 1            34 cells, 23 swaps  12 cells, 150 swaps
Before ECO round 2     -0.6 / +5.6 ps      +4.8 / +6.4 ps
Detailed route DRC     0                   0
=====================  ==================  ==================

The worst endpoint of global route was a bank map row
(``u_store/u_pool/map_rows[0][22]``), which the ECO mended. The second
round found nothing to mend::

    eco: round 1, before slow {setup -13.122059047385273 hold 17.41612416803746} fast {setup 277.2365681444921 hold -1.9632906490164335}
    eco: 12 cells new or resized, 150 threshold swaps in place, 32 nets on the new or resized, 27 wires destroyed
    eco: round 2, before slow {setup 4.833022890110038 hold 17.41612416803746} fast {setup 277.0399476460453 hold 6.407235878591908}
    eco: nothing to mend

5. Sign-off
===========

``make signoff`` at ``fe1de48``, which changes no input of a flow stage,
judged the build without redoing a stage (44:43, 17.3 GB at most), with the
locked limits beside the clone::

    SIGNOFF PASS kauri_qm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +4.8 ps at SS, hold +6.9 ps at FF, +10.2 ps at TT and +17.4 ps at
SS, the worst slew 303.3 ps against 320 ps, the static drop 1.29% (VDD) and
1.28% (VSS), and the power 172.7 mW. DRC ran on 132 of the die's 660
windows. The project's own checks:

======================  ======  ==============================================
Check                   Result  Figure (r18, final database)
======================  ======  ==============================================
``scan-shift``          pass    eight chains of 2,018 or 2,019 flops (163 s)
``four-state``          pass    RTL and final netlist (56 s)
``layout-targets``,     fail,   54.12% placed, 55.15% final against 53%;
placed and final        fail    SLVT 8.2% placed, 13.2% final
``bus-plan``            pass    every segment passes
``clock-targets``       fail    skew 160.9 ps (304.4 to 465.4 ps), insertion
                                465.4 ps, clock slew 54.6 / 47.5 / 45.4 ps at
                                SS, TT, FF, 2,762 hold buffers
``netlist-latency``     pass    7 cycles on the final netlist (721 s)
``handoff-check``       pass    read-backs, and the views within 5 ps
======================  ======  ==============================================

``make signoff`` exits with 2 on the two failing own checks.
``runs/signoff.csv`` holds the figures that ``--record`` wrote. The
picture ``runs/kauri_qm_routed.png`` is of this build's final GDS.

6. What it decided
==================

The bank maps close DR-21 for the bench's bursts and let the bench,
coverage, mutants and gate simulation run and pass, so the sign-off
command passes for the first time. They cost 1.4 points of utilization
(53.67% to 55.15% final), and the clock tree of the larger core logic is
later and wider (insertion 404.3 to 465.4 ps, skew 128.3 to 160.9 ps),
although it needs fewer hold buffers (2,898 to 2,762). Not checked in this
run: more draws of DRC windows, and the tables of ``doc/integration.rst``
and ``doc/integration_pins.rst``, which still give run r14's figures.
