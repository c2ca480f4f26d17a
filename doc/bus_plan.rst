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
their group. Every other station is a pipeline register of the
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

In runs r08, r20 and r21 (routed) the runs of every segment lie on M2 to M7,
the wires that cross macros are on M5, M6 and M7, and no wire of any
segment is on M1. The layers of the plan are therefore M2 to M7 for every
segment, as the routed database shows them. The wire on the worst paths of
each segment is divided between the layers as below (per cent of length,
run r21, final database, routed wires). This table and the results table of
section 7 are printed by ``scripts/bus_plan_tables.py`` from the report of
``make bus-plan``. Segments B2 and C3 have no path longer than a third of
the core in run r21, so they have no row.

=======  ========  ====  ====  ====  ====  ====  ====
Segment  Wire      M2    M3    M4    M5    M6    M7
         (um)
=======  ========  ====  ====  ====  ====  ====  ====
A1       12706     31.1  43.5  13.4  7.0   5.0   0.0
B1       20831     22.3  28.1  25.0  5.6   17.7  1.3
C1       18116     29.5  34.4  20.8  4.0   11.3  0.0
C2       6129      16.6  26.2  33.6  8.6   14.7  0.2
D1       5628      20.0  18.5  10.8  14.7  33.7  2.3
D2       14735     7.1   52.4  4.7   30.1  0.6   5.0
D3       37503     18.8  34.8  18.8  5.0   22.2  0.4
D4       22544     14.7  25.4  17.5  10.6  30.7  1.0
E1       15045     22.0  38.9  13.3  8.0   16.8  1.0
E2       55676     9.7   16.9  13.1  12.2  45.8  2.4
F1       2716      12.3  19.6  16.1  14.3  37.6  0.0
G1       46759     34.9  40.9  19.1  1.3   3.7   0.0
G2       3388      35.8  34.9  22.8  0.1   6.4   0.0
H1       3645      11.3  8.4   40.9  5.6   33.4  0.4
Q1       7240      8.1   13.3  33.2  5.3   40.1  0.0
R1       55590     23.3  36.2  17.8  5.2   16.7  0.8
=======  ========  ====  ====  ====  ====  ====  ====

The segments that run along the macro band (D1, D4, E2, F1, H1, Q1) carry
29% to 46% of their wire on M6, and D3 carries 22%. The others run mostly
in the logic strips north and south of the band, with at least 73% of
their wire on M2 to M4.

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

The check was run by ``make signoff`` on the final database of run r21,
after its second ECO round, with parasitics extracted by OpenRCX. Every
path longer than a third of the core belongs to a segment (10,719 such
paths), every segment meets setup and slew, every run lies on M2 to M7 and
no hop is longer than 180 um (154.7 um at most, in D4, Q1 and R1). The
check ends with ``bus plan: PASS``. The table below gives the figures at
the slow corner (run r21, final database, extracted).

=======  =====  ==========  ===========  ==========  ========  ==========
Segment  Paths  Setup       Worst slew   West-east   Longest   Result
                slack (ps)  / limit      span (um)   hop (um)
                            (ps)
=======  =====  ==========  ===========  ==========  ========  ==========
A1        4228       +95.0  238.0 / 320       213.6     145.8  pass
B1        1149       +69.6  236.4 / 320       178.4     135.5  pass
B2           0         n/a  n/a                 n/a       n/a  no path
C1        4578       +13.0  260.4 / 320       188.6      89.5  pass
C2          53      +171.0  260.2 / 320       136.8     121.9  pass
C3           0         n/a  n/a                 n/a       n/a  no path
D1         160      +117.0  228.2 / 320       214.8      98.2  pass
D2         256      +617.2  12.4 / 227          6.4      48.7  pass
D3        3744      +142.9  295.1 / 320       215.0     141.3  pass
D4        1697       +46.4  270.3 / 320       217.5     154.7  pass
E1        1156       +55.4  179.6 / 320       178.3     108.3  pass
E2        1448       +42.5  291.2 / 320       169.2     142.2  pass
F1          32      +120.2  208.0 / 320       210.2      98.2  pass
G1        5324      +144.2  256.4 / 320       333.1     148.2  pass
G2         403      +397.2  205.0 / 320       213.7     126.8  pass
H1           9      +502.0  171.2 / 320       351.1     145.1  pass
Q1          41        +3.4  229.5 / 320       304.6     154.7  pass
R1       10494       +22.6  264.1 / 320       228.0     154.7  pass
=======  =====  ==========  ===========  ==========  ========  ==========

On the routed database of run r10 before its ECO, segment D4 failed with
one pin at 351.2 ps, which the ECO buffered, and in run r08 segment Q1
failed by 1.4 ps of slew. In run r13 the coverage trace found 4 groups of
long paths outside the plan, from ``u_arbiter/s1_slot_reserved`` to the
port skid and head registers. The trace keeps each unit's worst path to
each endpoint. In r13 the ECO had slowed the worst path, so those long
paths were the worst at their endpoints, and in r14, r20 and r21 they are not. The
figures through the SRAMs rest on their typical-only models and are
estimates.
