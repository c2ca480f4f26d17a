.. ===========================================================================
.. r08_planned_clock_tree.rst : locked outline, planned tree, incremental ECO
.. ===========================================================================

==================================================
r08: locked outline, planned clock tree and ECO
==================================================

1. What was run
===============

The frozen RTL (files of ``f3c6845``) was taken through every stage of
``flow/flow.mk`` with 8 threads, in the 3:1 die of the locked limits
(434.16 x 144.72 um), with the new macro grid, the planned clock tree
(``flow/clock_tree.tcl``), scan chains reordered by clock leaf, wider repair
margins and a maximum wire length of 180 um in placement and global-route
repair. The stage scripts are those of ``4adea4c``. The constraints changed
after synthesis only under ``block_view``, which no stage sets, and their
stamps were set to the new content so that make kept the stages.

A first pass through detailed routing gave each tree buffer and its net one
name. A SPEF node such as ``clk_leaf_0_1_1_0_6_2:182`` then reads as a pin of
the buffer, and the reader dropped those nodes with a warning::

    [WARNING STA-1652] .../kauri_qm_fast.spef line 1063193, pin clk_leaf_0_1_1_0_6_2:182 not found.

Its routed clock figures were therefore too short, and the pass was
discarded from the clock tree on. The nets are now named ``clknet_``, and
the stage was redone with the same synthesis and placement. The first pass
still served to prove the ECO stage (section 4).

2. Stages
=========

The figures below are OpenROAD's own, with the parasitics that each stage
has (placement, global route, extraction). Setup is at SS and hold at SS and
FF.

=============  ==============  ===========  ===========  ===========  ======  ========  ==========
Stage          Setup WNS SS    Setup TNS    Hold WNS     Hold WNS     Util    Overflow  Router
               (ps)            (ps)         SS (ps)      FF (ps)                        markers
=============  ==============  ===========  ===========  ===========  ======  ========  ==========
Placement      -1.0            -1.4         -4.9 (a)     n/a          52.6%   n/a       n/a
Clock tree     +14.2           0            +23.2        +8.1         53%     n/a       n/a
Global route   +17.6           0            +29.2        +15.0        53.47%  0         n/a
Routed         -1.8            -3.2         +24.4        +9.3         53.47%  0         0
First pass,    +1.8            0            +3.1         -6.4         53.47%  0         0
routed
=============  ==============  ===========  ===========  ===========  ======  ========  ==========

(a) Placement gives one hold figure, the worse of the two corners.

Synthesis gave 100,607 cells, and the floorplan holds them with the macros
at 52.1%. Placement repair inserted 60 buffers on 36 nets for slew, load and
wire length. The clock tree stage built
the tree below, reordered the chains (7,602 scan links between clock leaves
before, 1,072 after) and added 2,027 hold buffers (6,797 in r07). Global
route had no overflow on any layer (M2 36.5%, M3 31.9%, M6 23.3%) and added
469 hold buffers (712 in r07).

The tree of the clock-tree stage is listed below.

==================  ======  ================================================
Level               Count   Loads
==================  ======  ================================================
Root, spine         2       the clock pin's short net; two repeaters
Repeaters           2       one trunk branch each
Branches            2       two trunk buffers each
Trunk buffers       4       two zone taps each
Zone taps           8       about ten zone branches each
Zone branches       78      up to eight leaves each
Leaves              672     up to 24 of the 12,007 free registers each
Gate trunk          1       16 gate branches
Gate branches       16      up to four of the 40 clock gates each
Gated leaves        192     up to 28 gated registers each
SRAM trunk          1       25 SRAM drivers
SRAM drivers        25      one SRAM clock pin each
Delay buffers       545     in front of early branches (balance)
==================  ======  ================================================

Detailed routing took 44:31 with 8 threads and a peak of 20.6 GB (r07:
1 h 47 min, 43.2 GB). Its first iteration left 36,506 violations and the
seventh none. Extracted by the flow, the routed block misses setup by 1.8 ps
at SS on two endpoints, and one pin misses the slew limit by 1.4 ps::

    slow  setup WNS     -1.8 ps  TNS       -3.2 ps  hold WNS     24.4 ps  TNS        0.0 ps
    fast  setup WNS    231.3 ps  TNS        0.0 ps  hold WNS      9.3 ps  TNS        0.0 ps
    _103885_/A1                           320.00  321.44   -1.44 (VIOLATED)

With the clock nets timed in full, setup lost 3.6 ps and hold at FF gained
15.7 ps against the first pass.

3. Sign-off
===========

``make signoff`` ran ``signoff run signoff/kauri_qm.toml --record`` on the
final database, which is the routed database before ECO with fill, in both
modes at SS, TT and FF. It ended ``SIGNOFF FAIL kauri_qm (not signed off): 20 passed; failed: gatesim; open: bench, coverage, mutants, ir, slack, clocks, electrical``. The checks are listed
below with r07 for comparison.

=======================  ======  ==========================================  =======================
Check                    Result  Figure or note (r08)                        r07
=======================  ======  ==========================================  =======================
lock, size, design       pass    100,607 cells                               pass
bench                    open    13 of 15 runs; ``slots`` (DR-20) and        pass (twelve runs)
                                 ``bank_stride,store_bursts`` (DR-21) fail
coverage, mutants        open    not run while a bench run fails             99.3%, 28 of 30
gatesim                  fail    the same two runs fail on both netlists;    pass
                                 no pending row when the run started
equiv, rtl, structure,   pass                                                pass
crossings
placement, macros, grid  pass    23 macros                                   pass
drc, lvs                 pass    no rule beyond a stock block's              pass
parasitics, corners      pass    SS, TT and FF, extracted                    pass
slack                    open    setup -1.8 ps at SS, 2 endpoints into a     -31.2 ps setup,
                                 queue-descriptor macro; every hold met      -2.0 ps hold
electrical               open    11 slew pins, worst 321.4 ps                36 pins, 390 ps
clocks                   open    clock slew 60.1 ps at TT on 2 pins          85.7 ps on 21 pins
sdc, constrained,        pass                                                pass
exceptions
power                    pass    workload activity, SRAM power as            171.1 mW
                                 specified
ir                       open    VDD 1.99% (13.9 mV), VSS 2.09% (14.7 mV)    2.54%, 2.49%
                                 at the group-configuration macro
routing, goals           pass    0 router markers; die 62,832 um2, latency   pass
                                 7, mix 1.000, macro area
record                   n/a     15 figures written to runs/signoff.csv      15 figures
=======================  ======  ==========================================  =======================

The worst setup paths end at the write data of a queue-descriptor macro,
whose clock leads the registers by 90 ps, from the descriptor table
(``u_qd/u_table/entry_queue``)::

    fail setup/func/SS: -0.001764 ns (at least 0), u_qd/u_table/entry_queue[0][0]$_SDFFCE_PN0P_/QN
        to u_qd/qd_bank[3].u_ram/u_macro/wd_in[30]; 2 of 32847 endpoints miss, by 0.003207 ns in all

The gatesim failure is the two bench runs again: the check was not on the
pending list when the run started, and it is now. The run took 46:25 and
peaked at 16.1 GB; it wrote power 170.8 mW, a cell area of 14,441 um2 and
918,010 um of wire.

4. ECO
======

The ECO stage (``flow/eco.tcl``, ``flow/eco_route.tcl``) was first proven on
the routed database of the first pass, in a build folder of its own with 4
threads. Its repair resized 4 cells and added one slew buffer and 10 hold
buffers. The router then worked only on the changed nets and the nets whose
M1 to M3 wires cross the touched cells, with every other net held as fixed
metal::

    eco_route: 15 work areas, 815 nets over them routed again
    eco_route: 102825 nets held, 854 nets to route
    [INFO DRT-0199]   Number of violations = 0.

==============================  ==========  ===========
Figure                          Before      After
==============================  ==========  ===========
Setup WNS at SS (ps)            +1.8        +9.0
Hold WNS at SS (ps)             +3.1        +21.6
Hold WNS at FF (ps)             -6.4        +5.1
Slew and load misses            11          0
Router violations               0           0
==============================  ==========  ===========

The repair took 2:32 at 4.0 GB and the route 21:07 at 16.5 GB, against
about 42 minutes and 20 GB for the first detailed route. Holding only the
changed nets had left one M2 short between a held net and a rerouted one
at a new cell's pin, which is why the nets over the touched cells are now
routed again. Releasing the held net afterwards and routing it alone
stopped the router (DRT-0218, a guide not connected to the design), so that
path is not used.

The stage was then run on the routed database of run r08, again in a
folder of its own, while the sign-off run below took the routed database as
the route stage wrote it (``ECO_REPAIR=0``), because the session's time did
not allow both in sequence. The repair resized or added 8 cells on 32 nets,
and the route worked on 490 nets with 103,179 held::

    eco: 8 cells new or resized, 32 nets on them, 31 wires destroyed
    eco_route: 8 work areas, 458 nets over them routed again

==============================  ==========  ===========
Figure                          Before      After
==============================  ==========  ===========
Setup WNS at SS (ps)            -1.8        +6.2
Hold WNS at SS (ps)             +24.4       +24.4
Hold WNS at FF (ps)             +9.3        +9.6
Slew misses                     1           1 (another pin)
Router violations               0           0
==============================  ==========  ===========

It took 3:05 at 4.4 GB and 19:26 at 13.0 GB. The slew miss of the routed
database was mended, and a rerouted net broke the limit at another pin
(``_132069_/B2``, 332.2 ps against 320 ps), which a second round would take.
The stage runs one round, so this miss is open.

5. The project's own checks
===========================

The same ``make signoff`` ran the project's own checks on the final
database. Their lines in ``build/signoff/summary.txt`` are listed below.

======================  ======  ==============================================
Check                   Result  Figure
======================  ======  ==============================================
``scan-shift``          pass    eight chains of 1,935 and 1,936 flops, ordered
                                by clock leaf, flushed on the final netlist
                                (137 s)
``four-state``          pass    RTL and final netlist
``layout-targets``,     pass,   utilization 52.6% placed and 53.47% final
placed and final        fail    against 53%; SLVT 14.5%; east zone 49.2%
``bus-plan``            fail    every segment meets setup; Q1 has one slew
                                pin at 321.4 ps; longest hop 148.9 um
``clock-targets``       fail    skew 149.9 ps (registers alone 76.4 ps,
                                SRAM pins 90 ps ahead), insertion 416.7 ps,
                                clock slew 65.9 / 60.1 / 58.7 ps at SS, TT,
                                FF, 2,496 hold buffers
``netlist-latency``     pass    7 cycles on the final netlist, as planned
``handoff-check``       fail    the abstract read-back counts 7 faults and
                                prints none of them, so the model comparison
                                was not reached
======================  ======  ==============================================

A first ``make signoff`` on the first pass's database stopped the scan shift
and four-state simulations of its netlist with a Verilog error
(``'clk_gated_leaf_91941_3' has already been declared in this scope``), the
same name clash as in section 1. Both pass on this run's netlist.

6. Not run, open
================

The whole sign-off was taken on the routed database before the ECO stage,
because the session's time allowed the ECO only beside it, on a copy. The
ECO stage is on by default, so the next ``make signoff`` takes the repaired
database. The clock-tree targets, utilization and the VSS drop are missed by
the figures above. The SRAM lead of 90 ps is a choice against the skew
target as written, made to keep hold buffers off the macro inputs. The
hand-off read-back's faults were not found, because the check does not
print them. The timing models were not compared with the block in this run.
The RTL change for DR-20 came after the run and is not in its netlists. The
DRC deck ran on the windows that ``signoff`` draws. No second seed of the
netlist latency run was made.
