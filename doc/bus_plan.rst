.. ===========================================================================
.. bus_plan.rst : long west-to-east buses, stations, layers and spacing
.. ===========================================================================

======================
Kauri-QM bus plan
======================

1. Scope
========

Commands enter on the west edge and results leave on the east edge, so the
dequeue path crosses the core from west to east and back. The core is 429.84
um long from west to east, and every bus that spans more than a third of it
(143.28 um) is planned here. A bus is a set of register-to-
register paths between units, and its stations split it into the segments of
section 3. The span of a path is the x distance between its launching pin
and its capturing pin on the placed database. Positions below are x
coordinates from the west edge of the core.

The floorplan script places the zones below (run r07).

==================  ===============  ==========================================
Zone                x (um)           Contents
==================  ===============  ==========================================
Ports               0 to 37.8        command port registers, arbiter
Queue descriptors   37.8 to 141.0    four queue-descriptor macros, two link
                                     macros, group-configuration macro
Core logic          141.0 to 191.4   merge, commit, table, slot pool
Store               191.4 to 375.2   sixteen banks in four groups, pin
                                     channels at 208.1, 255.6, 303.0 and
                                     350.4, each 8 um wide
East outputs        375.2 to 425.5   channel and response buffers, east port
                                     registers
==================  ===============  ==========================================

2. Buses and stations
=====================

A station is a register or macro on a bus. Only the bank-group station
registers have a place fixed by the floorplan script, in the pin channel of
their group, and they take their clock 90 ps ahead of the other registers,
as the store banks do (specification, section 6.5). Every other station is a pipeline register of the
specification, and the placer puts it where its paths pull it. In run r07
the head-slot register of stage 4 is spread over 146 to 236 um, the response
register over 245 to 346 um, and the write-grant register of the arbiter
stands at 211 um beside the store. No bus has a station beyond the pipeline
of the specification.

The buses are listed below with their stations in order and the stage whose
register captures them.

================  ========================================  ===================================  =====
Bus               Contents                                  Stations                             Stage
================  ========================================  ===================================  =====
Grant readiness   channel eligibility, store and slot       eligibility and ready registers,     s0
                  ready, table ready                        command port and arbiter registers
Granted command   72-bit command, port, valid, slot         granted-command register, stage-2    s1
                  reserve, write grant                      registers, write-grant register
Scheduler         appends and returns of the commit, pick   commit registers, work-queue list    s2, s6
                  and weights of the scheduler              registers, pick registers
Store read        12-bit bank address and valid, 64-bit     head-slot register, bank macro,      s4 to s6
                  word, next slot and length                bank-group station, channel
                                                            buffers and descriptor table
Store write       12-bit slot, 64-bit word and valid        store-write register, write          s7 on
                                                            buffer, bank macro
Store control     slot commands, refill and spill,          slot-pool and store registers        s4 to s7
                  forwarding selects
East outputs      channel write (tag, port, queue), 32-bit  commit registers, response           s6, s7
                  response                                  register, channel and response
                                                            buffers
Credits           eight channel credits, response credit    buffer registers, arbiter credit     s0
                                                            registers
Core pipeline     stage registers of the queue-descriptor   stage-2 to stage-6 registers and     s2 to s6
                  pipeline and congestion groups            table entries
Core reset        retimed core reset                        reset register, every register of    any
                                                            the core
================  ========================================  ===================================  =====

The dequeue path uses none of the three spare cycles that the latency budget
allows, so the planned dequeue latency is 7 cycles (section 3.2 of the
specification), and the testbench measures 7 on the RTL.

3. Segments
===========

A segment is the set of paths from one group of stations to the next. Each
segment names its stations by patterns on the instance names of the
netlist, with ``*`` matching any text, and a path belongs to the first
segment whose patterns match both its ends. A segment of scope ``all`` holds
every path between its stations. A segment of scope ``long`` holds only the
paths that span more than a third of the core, and covers groups whose short
paths are no bus. The check of section 6 reads the table below.

=======  ================  =====  ==============================  ==============================  ======  =======
Segment  Bus               Scope  From                            To                              Layers  Spacing
                                                                                                          (um)
=======  ================  =====  ==============================  ==============================  ======  =======
A1       Grant readiness   all    u_sched/* u_store/* u_qd/*      port* u_arbiter/*               M2-M7   180
                                  u_congestion/*
B1       Granted command   all    port* u_arbiter/*               u_qd/* u_sched/* u_store/*      M2-M7   180
                                                                  u_congestion/*
B2       Granted command   long   port* u_arbiter/*               u_arbiter/*                     M2-M7   180
C1       Scheduler         all    u_qd/* u_congestion/*           u_sched/*                       M2-M7   180
                                  u_store/*
C2       Scheduler         all    u_sched/*                       u_qd/* u_congestion/*           M2-M7   180
                                                                  u_store/*
C3       Scheduler         long   u_sched/*                       u_sched/*                       M2-M7   180
D1       Store read        all    u_qd/*                          u_store/bank*u_macro            M2-M7   180
D2       Store read        all    u_store/bank*u_macro            u_store/station*                M2-M7   180
D3       Store read        all    u_store/station*                channel*                        M2-M7   180
D4       Store read        all    u_store/*                       u_qd/* u_congestion/*           M2-M7   180
E1       Store write       all    u_qd/*                          u_store/u_write_buffer/*        M2-M7   180
E2       Store write       all    u_store/u_write_buffer/*        u_store/bank*u_macro            M2-M7   180
                                                                  u_store/station*
F1       Store control     long   u_qd/* u_store/*                u_store/*                       M2-M7   180
G1       East outputs      all    u_qd/* u_store/*                channel*                        M2-M7   180
G2       East outputs      all    u_qd/* u_congestion/*           u_rsp_out/*                     M2-M7   180
H1       Credits           all    channel* u_rsp_out/*            u_arbiter/* port*               M2-M7   180
Q1       Core pipeline     long   u_qd/* u_congestion/*           u_qd/* u_congestion/*           M2-M7   180
R1       Core reset        all    u_reset/*                       *                               M2-M7   180
=======  ================  =====  ==============================  ==============================  ======  =======

4. Layers
=========

Signals route on M2 to M7, as the flow sets for every stage, and M8 and M9
carry only power. The router chooses the layer of each wire, because the
flow assigns no layer to any net. Every macro blocks M1 to M4 over its whole
outline, so a wire that crosses the macro band runs on M5 to M7, and an
east-west run there can only take M6. The layer rule of a segment applies
to its runs, which are straight pieces of wire of at least 10 um, so pin
access and jogs are left out.

In runs r08, r20, r21 and r23 (routed) the runs of every segment lie on M2 to M7,
the wires that cross macros are on M5, M6 and M7, and no wire of any
segment is on M1. The layers of the plan are therefore M2 to M7 for every
segment, as the routed database shows them. The wire on the worst paths of
each segment is divided between the layers as below (per cent of length,
run r23, final database, routed wires). This table and the results table of
section 7 are printed by ``scripts/bus_plan_tables.py`` from the report of
``make bus-plan``. Segments B2 and C3 had no path longer than a third of
the core in run r21, and have one and ten in run r23.

=======  ========  ====  ====  ====  ====  ====  ====
Segment  Wire      M2    M3    M4    M5    M6    M7
         (um)
=======  ========  ====  ====  ====  ====  ====  ====
A1       14345     30.4  43.1  16.3  6.8   3.4   0.0
B1       20044     22.5  30.1  24.0  7.0   16.1  0.3
B2       250       22.1  16.7  5.0   0.1   56.2  0.0
C1       17623     30.1  34.1  22.6  3.6   8.9   0.7
C2       4892      20.7  27.1  35.1  10.1  7.1   0.0
C3       1153      21.2  30.1  43.8  3.3   1.6   0.0
D1       3751      22.4  29.0  14.0  9.6   24.9  0.0
D2       15103     7.3   51.6  4.6   27.5  0.7   8.4
D3       37417     19.5  33.7  17.4  4.6   23.9  0.9
D4       22690     17.2  27.9  14.6  10.5  28.7  1.1
E1       15624     21.8  37.8  13.6  9.1   16.9  0.8
E2       58212     9.0   17.6  13.2  11.9  46.5  1.7
F1       4804      17.6  21.8  16.5  11.8  31.1  1.2
G1       45516     35.5  40.6  20.2  0.9   2.7   0.0
G2       3059      42.7  41.9  13.5  0.1   1.7   0.0
H1       3562      5.9   6.5   36.9  5.6   44.6  0.5
Q1       5470      19.7  14.3  33.0  6.9   25.6  0.4
R1       53157     24.3  38.2  16.9  6.6   13.3  0.7
=======  ========  ====  ====  ====  ====  ====  ====

The segments that run along the macro band (D1, D4, E2, F1, H1, Q1) carry
25% to 47% of their wire on M6, D3 carries 24% and the one path of B2 56%.
D2 carries 28% on M5. The others run mostly in the logic strips north and
south of the band, with at least 73% of their wire on M2 to M4.

5. Repeater spacing
===================

The spacing of a segment is the longest distance, in x plus y, from a driver
pin to a load pin of one net on the worst paths of the segment. It is the
longest unbuffered wire of the segment. Every segment is planned at 180 um,
from the longest hops of runs r05 (169.5 um, bank write, E2, global route)
and r07 (176.0 um, eligibility to the command ports, A1, routed). The flow
holds this spacing from run r08 on: the repair after placement, after the
clock tree and after global route buffers every wire longer than 180 um
(``repair_design -max_wire_length 180``), with a fifth of the slew and load
limits in hand.

6. Check
========

``make bus-plan`` checks a routed database against section 3. It reads the
database of ``BUS_PLAN_ODB`` (by default the final database of the build)
with the libraries of the slow corner, in functional mode, and annotates it
with the SPEF of ``BUS_PLAN_SPEF`` when one is given. A database whose nets
are all routed is otherwise extracted with the kit's OpenRCX rules, and a
globally routed one takes the global-route estimate. The report names the
parasitics that it used. For every segment the check finds the worst setup
path to each endpoint from each source group and reports the worst setup
slack, the worst slew of the nets on those paths against their limit, the
span, the layers of their runs, the layers over macros and the longest hop.
The report is written to ``build/checks/bus_plan/bus_plan.rpt``.

A segment passes when its setup slack is at least zero, no slew is above its
limit, every run lies on a layer of the plan and no hop is longer than its
spacing. The check then traces every unit of the core to every register and
fails on any path longer than a third of the core that no segment covers. It
stops with an error, never a pass, when the database or the table cannot be
read, a station pattern matches no register, a segment of scope ``all`` has
no path, or the parasitics cannot be read, extracted or estimated. The last
line of its output is ``bus plan: PASS`` or ``bus plan: FAIL`` with the
count of failing segments and uncovered groups, and it exits non-zero on a
failure or an error.

Two tables in ``tests/cases`` must make the check fail. In
``bus_plan_short_spacing.rst`` the station word to the east outputs (D3) is
planned at 40 um, against a longest hop of 156.5 um in run r05, and the
check ends with ``bus plan: FAIL (1 of 18 segments off the plan)``. In
``bus_plan_missing_station.rst`` the store banks feed a station group that
the netlist does not hold, and the check stops with an error. The first is
run as below.

::

    make bus-plan BUS_PLAN_ODB=build/flow/global_route/kauri_qm.odb \
        BUS_PLAN_TABLE=tests/cases/bus_plan_short_spacing.rst

7. Results
==========

The check was run by ``make signoff`` on the final database of run r23,
after its second ECO round, with parasitics extracted by OpenRCX. Every
path longer than a third of the core belongs to a segment (10,823 such
paths), every segment meets setup and slew, every run lies on M2 to M7 and
no hop is longer than 180 um (177.6 um at most, in D3). The
check ends with ``bus plan: PASS``. The table below gives the figures at
the slow corner (run r23, final database, extracted).

=======  =====  ==========  ===========  ==========  ========  ==========
Segment  Paths  Setup       Worst slew   West-east   Longest   Result
                slack (ps)  / limit      span (um)   hop (um)
                            (ps)
=======  =====  ==========  ===========  ==========  ========  ==========
A1        4225      +103.5  162.2 / 320       225.7     153.8  pass
B1        1146       +57.2  261.5 / 320       146.1     138.6  pass
B2           1      +320.3  109.0 / 320       154.1     140.4  pass
C1        4566       +22.3  243.8 / 320       124.0     146.7  pass
C2          41      +208.1  159.5 / 320       105.0      76.4  pass
C3          10      +417.3  253.8 / 320       152.9      86.3  pass
D1         160       +71.9  206.8 / 320       213.1     115.5  pass
D2         256      +604.4  12.4 / 227          6.4      49.1  pass
D3        3744       +62.5  275.9 / 320       215.4     177.6  pass
D4        1742        +6.6  252.2 / 320       346.8     144.2  pass
E1        1190       +24.9  193.0 / 320       158.1     112.8  pass
E2        1441       +21.5  268.4 / 320       101.8     154.2  pass
F1          89       +69.6  252.2 / 320       210.0     120.9  pass
G1        5333       +85.6  276.2 / 320       309.3     128.3  pass
G2         404      +476.3  198.2 / 320       182.0     105.1  pass
H1           9      +536.0  154.2 / 320       345.0     146.2  pass
Q1          30       +42.9  277.2 / 320       303.6     140.9  pass
R1       10494       +18.4  262.9 / 320       214.4     146.2  pass
=======  =====  ==========  ===========  ==========  ========  ==========

On the routed database of run r10 before its ECO, segment D4 failed with
one pin at 351.2 ps, which the ECO buffered, and in run r08 segment Q1
failed by 1.4 ps of slew. In run r13 the coverage trace found 4 groups of
long paths outside the plan, from ``u_arbiter/s1_slot_reserved`` to the
port skid and head registers. The trace keeps each unit's worst path to
each endpoint. In r13 the ECO had slowed the worst path, so those long
paths were the worst at their endpoints, and in r14, r20, r21 and r23 they are not. The
figures through the SRAMs rest on their typical-only models and are
estimates.
