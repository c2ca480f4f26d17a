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
register captures them. The grant readiness bus also runs from the
arbiter's stage-1 registers back to the command ports: at the end of each
cycle the channel schedulers register two eligibility answers per channel
and the slot pool two readiness answers, and the granted-command and
slot-reserve registers of stage 1 select between them before the arbiter
pops a port's head (specification, sections 4.4 and 4.5). The stage-1
registers also feed the queue-descriptor pipeline, which pulls them east,
so this part of the bus is planned as segment A2 of section 3.

================  ========================================  ===================================  =====
Bus               Contents                                  Stations                             Stage
================  ========================================  ===================================  =====
Grant readiness   channel eligibility, store and slot       eligibility and ready registers,     s0
                  ready, table ready, and the stage-1       stage-1 registers of the arbiter,
                  select of the channel eligibility and     command port and arbiter registers
                  the slot readiness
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
A2       Grant readiness   all    u_arbiter/*                     port*                           M2-M7   180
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

In runs r08, r20, r21, r23, r28, r29 and r30 (routed) the runs of every
segment lie on M2 to M7,
the wires that cross macros are on M5, M6 and M7, and no wire of any
segment is on M1. The layers of the plan are therefore M2 to M7 for every
segment, as the routed database shows them. The wire on the worst paths of
each segment is divided between the layers as below (per cent of length,
run r30, final database, routed wires). This table and the results table of
section 7 are printed by ``scripts/bus_plan_tables.py`` from the report of
``make bus-plan``. Segments B2 and C3 hold only the paths longer than a
third of the core, five and eight in run r30.

=======  ========  ====  ====  ====  ====  ====  ====
Segment  Wire      M2    M3    M4    M5    M6    M7
         (um)
=======  ========  ====  ====  ====  ====  ====  ====
A1       15269     28.3  42.4  14.0  7.4   7.3   0.5
A2       9928      32.0  42.8  16.9  7.6   0.0   0.8
B1       38307     20.8  29.3  20.3  8.3   20.4  0.9
B2       575       16.8  16.6  29.9  7.2   29.5  0.0
C1       21482     28.0  31.9  25.0  3.8   11.1  0.3
C2       6122      14.6  23.9  25.9  8.1   27.6  0.0
C3       979       17.9  28.4  45.9  0.8   7.1   0.0
D1       6220      11.1  30.2  9.4   14.2  34.0  1.0
D2       15501     6.9   49.2  4.8   30.0  0.9   8.3
D3       37908     18.5  34.5  20.0  4.1   22.4  0.6
D4       25790     13.7  23.5  15.8  10.2  35.3  1.4
E1       19230     18.8  34.0  14.0  12.1  19.8  1.3
E2       60250     8.4   18.4  14.3  13.3  43.3  2.3
F1       3506      11.0  30.8  10.0  10.9  36.1  1.2
G1       44711     33.5  39.8  22.4  1.6   2.8   0.0
G2       2730      41.6  40.6  17.8  0.0   0.0   0.0
H1       2869      9.1   9.4   29.1  7.7   44.8  0.0
Q1       13682     14.1  18.2  25.3  8.8   33.2  0.3
R1       64530     22.4  33.2  16.6  7.1   19.6  1.0
=======  ========  ====  ====  ====  ====  ====  ====

The segments that run along the macro band (D1, D4, E2, F1, H1, Q1) carry
33% to 45% of their wire on M6, and D3 carries 22% (run r30). D2 carries
30% on M5. The others run mostly in the logic strips north and south of
the band, with 63% (B2) to 100% (G2) of their wire on M2 to M4.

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
planned at 40 um. Run as below on the global-route database of run r29,
the check ends with ``bus plan: FAIL (2 of 19 segments off the plan)``:
D3 fails on its spacing (longest hop 143.8 um), and D4 on the slew of the
global-route estimate (355.1 ps against 320 ps), which the routed database
of the same run meets. In
``bus_plan_missing_station.rst`` the store banks feed a station group that
the netlist does not hold, and the check stops with an error.

::

    make bus-plan BUS_PLAN_ODB=build/flow/global_route/kauri_qm.odb \
        BUS_PLAN_TABLE=tests/cases/bus_plan_short_spacing.rst

7. Results
==========

The check was run by ``make signoff`` on the final database of run r30,
main built from a clean folder at ``026cc0b``, after its third ECO round,
with parasitics extracted by OpenRCX. Every segment meets setup and slew,
every run lies on M2 to M7 and no hop is longer than 180 um (152.1 um at
most, in H1 and R1). Each of the 11,405 register paths longer than a
third of the core belongs to a segment, and the check ends with
``bus plan: PASS``. Segment
A2 holds the stage-1 select of section 2: the placer puts some of the
arbiter's ``s1_data`` registers east of the ports' zone, toward the
queue-descriptor pipeline that they also feed (four at x = 144.0 to
160.9 um in run r30), and A2's worst path meets setup by +9.5 ps. The
table below gives the figures at the slow corner (run r30, final
database, extracted).

=======  =====  ==========  ===========  ==========  ========  ==========
Segment  Paths  Setup       Worst slew   West-east   Longest   Result
                slack (ps)  / limit      span (um)   hop (um)
                            (ps)
=======  =====  ==========  ===========  ==========  ========  ==========
A1        4226       +24.7  263.8 / 320       223.3     129.6  pass
A2        1282        +9.5  196.8 / 320       143.4     118.6  pass
B1        2266       +21.8  210.9 / 320       169.2     133.3  pass
B2           5      +240.1  98.6 / 320        182.2     109.2  pass
C1        4571       +17.1  218.0 / 320       179.2     101.5  pass
C2          46      +185.8  197.6 / 320       118.0     126.4  pass
C3           8      +346.6  278.0 / 320       170.4     114.1  pass
D1         160      +102.9  194.9 / 320       212.9     129.1  pass
D2         256      +560.0  12.6 / 227          6.4      48.9  pass
D3        3744      +147.3  274.8 / 320       215.2     143.8  pass
D4        1590       +64.6  281.8 / 320       343.6     144.8  pass
E1        1170       +36.8  204.7 / 320       151.2     128.5  pass
E2        1441       +17.2  252.4 / 320       119.8     142.4  pass
F1          58      +105.8  219.0 / 320       209.3     121.4  pass
G1        5335      +107.1  234.0 / 320       318.9     135.6  pass
G2         406      +420.3  185.2 / 320        26.2      34.3  pass
H1          10      +561.4  179.6 / 320       327.9     152.1  pass
Q1          91       +11.3  279.7 / 320       299.5     144.8  pass
R1       10624       +12.1  264.2 / 320       223.5     152.1  pass
=======  =====  ==========  ===========  ==========  ========  ==========

The trace keeps each unit's worst path to each endpoint, so a long path
that is not the worst at its endpoint is not seen. The figures through
the SRAMs rest on their typical-only models and are estimates.
