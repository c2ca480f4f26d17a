.. ===========================================================================
.. r03_first_placement.rst : placed timing of the first netlist
.. ===========================================================================

====================================
r03: first placement
====================================

1. What was run
===============

The netlist of r01 was taken through floorplan, power grid, scan flop swap,
timing-driven global placement, scan stitching and detailed placement with
repair (``make place``). Timing was read at the slow corner with placement
parasitics, scan flops, OCV and uncertainty in.

2. Result
=========

The report gave ``worst slack max -478.51`` and ``tns max -2688190.00`` (ps).
The worst 3,000 endpoints nearly all started at the commit-stage register
``u_qd/append_queue`` and ended in the port FIFOs, the granted-command
register, the credit counters, the slot pool's reservation counter, the write
buffer and the scheduler's next state. The worst path read as follows.

::

    u_qd/append_queue[0] (SDFHx1)                       57.9
    ... compare against the held queues                 614.6
    ... channel eligibility into the arbiter            1090.2
    ... grant into the slot reservation counter         1526.0
    u_store/u_pool/reserved[1]/D                        slack -478.5

The cause is a loop of deep logic. The arbiter's grant depended on the
scheduler's eligibility, which depended on the commit stage, and on the slot
pool, the table and the store. The grant then fed the scheduler's next state
and the pool's counters. A second group started at the link macros' read data
(-452 ps), which drove compares and muxes in the cycle of the read, and a
third at the congestion groups' stage 4 (-365 ps).

3. Fix
======

Every eligibility input of the arbiter became a register, or a select of two
registers by the stage-1 registers, and only the arbiter uses the grant
(DR-18 in the design review). A picked queue returns to its list at the end
of stage 4, so a queue is picked again from the fourth cycle after its
dequeue, not the third. The link macro output is registered before use. The
congestion decision was rebalanced over stages 4 and 5. The commit starts from
registers. The result is r04.
