.. ===========================================================================
.. r20_map_refill.rst : pool refill from the bank maps (DR-26)
.. ===========================================================================

=================================================
r20: pool refill from the bank maps (DR-26)
=================================================

1. Cause and change
===================

DR-26 was found by ``test=store_refill`` after run r19. A dequeue burst on
one store bank parks its free slots as nodes in a bank map, and every map
node went to the store through the write buffer as soon as its bank was
not read. An enqueue stream into that bank then wrote the bank with every
enqueue and read a free-list node from it with every fifth, 1.2 accesses
per enqueue of a single-port bank. On the RTL of ``4a0b0cf`` the bench
of ``49cafdd`` reported::

    NOTE enqueue burst of 100 from a free list of bank 2: first held grant 30, longest wait 1 cycles
    FIGURE store_one_bank_enqueue_commands_per_cycle 0.868
    NOTE enqueue burst of 100 straight after a dequeue burst of 100 on store bank 2: 0.783 per cycle, first held enqueue grant 10
    FIGURE store_refill_wait_cycles 14

The wait of 14 cycles came from enqueues that followed the dequeue burst
directly. The pool ran empty while the free slots were still in the map,
and a slot came back only through the write buffer, the store and a refill
read.

Commit ``1e9d625`` keeps a map node in flops while only one map is in use.
The node waits in the drain register, and a refill lands it in the pool in
the cycle after the decision, without a write and a read of its bank. A map
node goes to the store only while both maps are in use, so that one of them
empties for a burst on a third bank as in r19 (DR-21). The change costs one
flop (the landing flag) and a 2:1 select in front of the pool's landing
path. A first version also let the map refill the pool while a spill was
held. ``test=slots`` then held a grant for 3 cycles at a change of bank
between two bursts: the refill landed while dequeue releases were still
coming in, and the pool's overflow guard held the dequeues. The refill now
waits for a spill as a store refill does.

2. Function
===========

The testbench was tightened and extended from the specification apart from
the RTL (``e985f56``, ``1170995``). ``test=store_refill`` now asserts that
the 100 enqueues run unbroken and that the stream after a dequeue burst
waits at most 3 cycles, once. ``test=store_free_list`` makes a one-bank free
list in the store, with whole-bank bursts on banks 2 and 3, and measures 100
enqueues from it. On the old slot pool both tests fail, and on ``1e9d625``
they pass:

=================================================  ==============  ==============
Figure                                             ``4a0b0cf``     ``1e9d625``
=================================================  ==============  ==============
100 enqueues into the bank of every free slot      0.868           1.000
Wait after a one-bank dequeue burst                14 cycles       3 cycles, once
100 enqueues from a one-bank free list (store)     0.868           0.868
=================================================  ==============  ==============

The three-bank sweep of DR-21 was run again on copies of the bench with
``MIDDLE_LENGTHS`` changed (0 to 252 in steps of 6, 60 to 132 in steps of 1).
Every length runs at 1.000, and the write buffer holds at most 9 words (8 in
r19). The remaining wait of 3 cycles comes from the turn from dequeues to
enqueues: the dequeues in flight fill the pool to the spill level, a node is
spilled into the map, and its refill waits for the spill. The store list
case needs 1.2 accesses per enqueue as before. Both stay in
``signoff/pending``.

The sign-off's function checks (``signoff run ... --only
lock,design,bench,coverage,mutants`` on ``1e09765``) pass, with coverage at
100% of lines and branches. After the RTL change the write-buffer count
mutant (11) survived once, because the 100 enqueues no longer fill the write
buffer. ``test=store_free_list`` catches it again. The one survivor is
channel 3's clock gate enabled in every cycle, as before.

3. Build
========

Run r20 is a clean clone of ``1e9d625`` with an empty build folder and an
empty home folder, on the thread counts of r14 (``make final handoff``,
2:26:09, 22.8 GB at most). Synthesis gives 107,407 cells and 13,653.5 um2,
53.55% of the core at scan area (r19: 107,569 cells, 53.56%). The flow's
figures at SS:

=====================  ====================  ==================
Stage                  r19 (``2b1419d``)     r20 (``1e9d625``)
=====================  ====================  ==================
Clock tree, setup      +2.4 ps               +11.3 ps
Global route, setup    -7.8 ps               +27.0 ps
Routed, setup / hold   -23.9 / -3.6 ps       -26.8 / -8.4 ps
ECO round 1            35 cells, 18 swaps    93 cells, 25 swaps
Before ECO round 2     -1.9 / +2.0 ps        -2.3 / +3.1 ps
ECO round 2            8 cells, 49 swaps     28 cells, 9 swaps
Signed off             +1.6 / +6.3 ps        +1.8 / +6.1 ps
Detailed route DRC     0                     0
=====================  ====================  ==================

Setup fell by 54 ps between global route and the extracted routed block.
The worst endpoint, ``u_qd/rsp_write_data[6]``, was not among the worst at
global route. Its path from ``u_qd/read_group[2]`` has a BUFx2 that drives
eight loads in 142 ps, and its capture clock is 57 ps earlier than its
launch clock. The ECO mended it.

The route of the first ECO round stopped twice on DRT-1231 (no access point
for the scan-enable pins of ``u_sched/channel[0].u_channel/tail[1][9]`` and
``port[5].u_port/head_data[13]``), and the stage opened the pin's net and
started the router again, as in r19. Each new start ran its first iteration
over the whole die (10,594 markers in the third), reached 4,417 markers in
its third iteration, and then did 61 iterations of no work (0 s each) at
that count. In r19 the same pattern stopped at 6,688. A new router session
on the written database, the second round's route, cleared them in four
iterations. The stall therefore comes with the restart inside one session.
A route that finds the pins without access before it starts would avoid
it; this was not tried.

4. Sign-off
===========

``make signoff`` at ``fd0d4dc``, which changes no input of a flow stage,
judged the build without redoing a stage (41 min), with the locked limits
beside the clone::

    SIGNOFF FAIL kauri_qm (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail slew/func/SS: 2 pins over; worst clk_delay_17630094/A 0.3267 ns (at most 0.32), clk_delay_17930097/A 0.3261 ns (at most 0.32)
    fail slew/func/TT: 1 pins over; worst clk_delay_17630094/A 0.3201 ns (at most 0.32)

The two pins are inputs of delay buffers at the west end of the SRAM clock
trunk. One BUFx24 (``clk_sram_trunk``) drives ``clknet_sram_trunk`` to 25
delay buffers from x = 60 to 363 um. The trunk is slow along its whole
length (96 to 327 ps of slew at its loads), and the balance stage has
matched the branches to those arrivals. In r20 the router laid 98 um of the
net on M2 and M3, against 3 um in r19, and the west end went over the
limit. The flow's own report of the routed database showed the same two
pins, but the ECO mends only clock pins and data nets, not the inputs of
clock buffers. A BUFx16f repeater for the four loads west of x = 120 um was
tried by STA on the ECO database, and not built. It gives those inputs 12 ps
of slew, but their branches arrive 75 to 85 ps earlier, and setup falls to
-72.4 ps at SS. The fix belongs in the tree's balance at the clock-tree
stage, and the miss is listed in ``signoff/pending``. With that row,
``signoff run ... --only electrical`` on the same build at ``8faa41a``
ends ``SIGNOFF PARTIAL ... open: electrical``.

Setup is +1.8 ps at SS, hold +6.1 ps at FF, +15.7 ps at TT and +25.7 ps at
SS. The static drop is 1.14% (VDD, at a delay buffer of a clock zone) and
1.01% (VSS), and the power 172.3 mW. The sign-off's clock skew is 53.2 ps and
its port skew 18.2 ps at SS against 55.6 ps. DRC ran on 132 of the die's 660
windows. The project's own checks:

======================  ======  ==============================================
Check                   Result  Figure (r20, final database)
======================  ======  ==============================================
``scan-shift``          pass    eight chains (127 s)
``four-state``          pass    RTL and final netlist (59 s)
``layout-targets``,     fail,   54.16% placed, 55.09% final against 53%;
placed and final        fail    SLVT 10.7% placed, 14.7% final
``bus-plan``            pass    every segment passes
``clock-targets``       fail    skew 111.6 ps (307.0 to 418.6 ps), insertion
                                418.6 ps, clock slew 46.1 / 39.8 / 37.4 ps at
                                SS, TT, FF, 2,382 hold buffers
``netlist-latency``     pass    7 cycles on the final netlist (609 s)
``handoff-check``       pass    read-backs, and the views within 5 ps
======================  ======  ==============================================

``runs/signoff.csv`` holds the figures that ``--record`` wrote. The picture
``runs/kauri_qm_routed.png``, the pin tables of
``doc/integration_pins.rst``, the figures of ``doc/integration.rst`` and the
measured tables of ``doc/bus_plan.rst`` are of this build's final database.

5. What it decided
==================

The refill from the drain register takes 100 enqueues into a bank that
holds every free slot to one per cycle and the wait after a one-bank burst
from 14 to 3 cycles, at one flop. A one-bank free list in the store still
runs at 0.868 over 100 enqueues. The clock tree came out better than in r19
(skew 146.1 to 111.6 ps, insertion 471.0 to 418.6 ps, hold buffers 2,922 to
2,382) and utilization a little lower (55.38% to 55.09% final), without a
change to the tree, so the gain comes from this build's placement and not
from a fix. The SRAM clock trunk, which met the slew limit by a few
picoseconds in earlier builds, missed it here, so the sign-off fails. Not
done in this run: the trunk fix, which needs a run from the clock tree.

After the sign-off the layout of r20 passed two more draws of DRC windows
(``signoff run ... --only drc --seed 2`` and ``--seed 3``, 132 windows
each, their overlap not counted, 1,517 s and 1,498 s at ``-j 3``), with no
marker outside the rules that stock blocks break too.
