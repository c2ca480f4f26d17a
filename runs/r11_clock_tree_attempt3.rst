.. ===========================================================================
.. r11_clock_tree_attempt3.rst : third attempt at the clock-tree targets
.. ===========================================================================

===============================================
r11: clock tree, third attempt at its targets
===============================================

1. What was run
===============

The clock-tree stage was run again on the placed database of run r10 (the
same placement as run r09), with 4 threads and up to two runs at once, for
the tree of ``8b6deb6`` and for four variants of it. Nothing was routed. The
figures come from ``make clock-targets`` with
``CLOCK_TARGETS_PARASITICS=placement`` on each clock-tree stage database,
which times the tree with placement parasitics and clock wires on M5, as the
stage itself does. They compare trees and do not judge the targets: this
estimate gave 37.8 ps of clock slew where the routed block of r08 had
65.9 ps. Times are at SS.

2. The tree of 8b6deb6
======================

The registers see 366.7 to 426.3 ps (59.6 ps of skew, mean 384.4 ps) and
the SRAM pins lead from 287.4 ps, 138.9 ps of skew over both. Hold repair
added 1,806 buffers, as in r09. Two causes were read from the database.

* The latest registers sit behind the congestion-group clock gates. The
  balance sized its chains of BUFx2 with an assumed step of 15 ps, while a
  delay in such a chain gives about 20 ps, so the chains of six or seven
  overshot and 20 of the 32 group gates settled above 400 ps against a
  target of 384.2 ps (423.0 ps at ``group_state[22]``).
* The root net also carries the gate trunk 96 um to the south, which costs
  every free path about 33 ps of wire before the spine.

3. Variants
===========

Each variant is the tree of ``8b6deb6`` with one change.

=================================  =============  ===========  ===========  ===========  ============  ============
Variant                            Register skew  With SRAM    Insertion,   Hold         Setup SS      Hold FF
                                   (ps)           pins (ps)    most (ps)    buffers      (ps)          (ps)
=================================  =============  ===========  ===========  ===========  ============  ============
Tree of ``8b6deb6``                59.6           138.9        426.3        1,806        +18.0         +6.1
V1, port registers 30 ps ahead     72.9           129.8        444.9        n/a          n/a           n/a
V2, gate trunk off the root net    57.2           136.1        403.5        1,770        +1.6          +7.8
V3, balance by measured step       42.7           114.6        401.3        1,982        +17.8         +6.7
V4, V2 and V3                      n/a            136.9        405.1        n/a          n/a           n/a
=================================  =============  ===========  ===========  ===========  ============  ============

V1 put the 2,012 registers that capture input ports on 35 zones of their
own, to cut the hold buffers on port paths. The port leaves arrived about
30 ps ahead of the rest, but their zones were slow, so the balance target
rose to 408.9 ps and the skew grew. It was judged on the balanced tree
alone, without repair. V2 moved the gate trunk onto a buffer beside the
root. The target fell 20 ps, to the latest SRAM driver plus its lead, and
setup at the end of the stage fell to +1.6 ps. V3 takes the step of each
branch from the measured delay of the buffer already in front of it, after
one delay has been placed on every early branch in the first round (the
shift that the first delay gives also sharpens the branch's slew and reads
as little as 5 ps). V4 gained nothing over V3.

4. Result
=========

V3 is the best of the variants and the only one that meets a target, the
register skew, by an estimate with placement parasitics. Insertion
(401.3 ps against 350 ps), the skew with the SRAM pins (114.6 ps, which the
90 ps lead sets) and the hold buffers (1,982 against 1,500) stay missed.
The 176 hold buffers that V3 adds over the tree of ``8b6deb6`` were not
traced: hold repair flagged about as many endpoints (1,560 against 1,536)
and spent more buffers on each. Global and detailed routing of V3 were not
run, and routing added about 20 ps of insertion in r08, so the routed
figures are not known. V3 is taken into the flow after the release build of
run r10 and first reaches a routed database in the next build.

This is the third attempt at these targets, after the planned tree of r08
and the gated leaves of 20 registers with the trial trees of r09.
