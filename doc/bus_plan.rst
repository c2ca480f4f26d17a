.. ===========================================================================
.. bus_plan.rst : long west-to-east buses, stations, layers and spacing
.. ===========================================================================

======================
Kauri-QM bus plan
======================

1. Scope
========

Commands enter on the west edge and results leave on the east edge, so the
dequeue path crosses the core from west to east and back. The core is 425.52
um long from west to east (run r07), and every bus that spans more than a
third of it (141.84 um) is planned here. A bus is a set of register-to-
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

In run r07 (routed) the runs of every segment lie on M2 to M7, the wires
that cross macros are on M5, M6 and M7, and no wire of any segment is on M1.
The wire on the worst paths of each segment is divided between the layers as
below (per cent of length, run r07, routed wires).

=======  ========  ====  ====  ====  ====  ====  ====
Segment  Wire      M2    M3    M4    M5    M6    M7
         (um)
=======  ========  ====  ====  ====  ====  ====  ====
A1       14565     28.5  45.1  10.2  5.7   10.0  0.5
B1       21689     22.6  29.3  24.1  5.1   18.3  0.6
B2       542       4.9   23.0  10.6  6.5   53.6  1.3
C1       20425     29.0  32.6  26.1  4.6   7.1   0.5
C2       6767      18.2  28.1  28.3  6.6   18.7  0.2
C3       864       21.6  34.9  39.5  2.1   2.0   0.0
D1       8984      26.2  24.5  13.2  7.8   27.0  1.3
D2       11382     9.7   57.7  6.2   22.7  0.4   3.4
D3       43266     19.7  36.1  23.2  5.2   15.4  0.4
D4       22960     16.6  25.3  24.1  7.8   25.7  0.5
E1       8901      30.7  48.0  12.2  3.2   5.8   0.0
E2       62809     11.6  19.1  14.7  9.8   42.6  2.2
F1       2034      17.4  27.9  14.0  8.0   32.6  0.1
G1       46348     34.8  41.5  16.6  3.0   3.8   0.2
G2       2739      44.4  41.7  13.9  0.0   0.0   0.0
H1       3605      10.5  5.5   35.0  8.6   39.9  0.6
Q1       6859      10.4  20.2  30.4  9.2   29.5  0.2
R1       37045     24.9  36.3  19.3  4.0   15.1  0.4
=======  ========  ====  ====  ====  ====  ====  ====

The segments that run along the macro band (B2, D1, D4, E2, F1, H1, Q1)
carry a quarter to a half of their wire on M6. The others run mostly in the
logic strips north and south of the band, on M2 to M4.

5. Repeater spacing
===================

The spacing of a segment is the longest distance, in x plus y, from a driver
pin to a load pin of one net on the worst paths of the segment. It is the
longest unbuffered wire of the segment. The flow places repeaters only where
``repair_design`` needs them for slew, capacitance and fanout, and holds no
spacing of its own. The longest hop was 169.5 um in run r05 (bank write, E2,
global route) and 176.0 um in run r07 (eligibility to the command ports, A1,
routed), so every segment is planned at 180 um. Because the flow does not
hold this figure, a later placement can exceed it, and the check then fails
even where slew is met.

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

The check was run on the routed database of run r07 (0 router violations),
with parasitics extracted by OpenRCX, again with the SPEF that the route
stage wrote, and by ``make signoff`` on the final database, which is the
routed one with fill. All three give the same figures. Every path longer than a
third of the core (9,042 endpoints) belongs to a segment, no slew is above
its limit, every run lies on M2 to M7 and no hop is longer than 180 um. One
segment fails. The scheduler appends (C1) miss setup by 31.2 ps, from the
commit register (``u_qd/s6_merged``) to the staged links of the link store
(``u_sched/u_link_store/staged_second_link``), which is also the worst path
of the block. The check ends with ``bus plan: FAIL (1 of 18 segments off the
plan)``. The table below gives the figures at the slow corner (run r07,
routed, extracted).

=======  =====  ==========  ===========  ==========  ========  ======
Segment  Paths  Setup       Worst slew   West-east   Longest   Result
                slack (ps)  / limit      span (um)   hop (um)
                            (ps)
=======  =====  ==========  ===========  ==========  ========  ======
A1        4217        +3.1  266.5 / 320       259.5     176.0  pass
B1        1134       +31.2  273.6 / 320       165.1     158.2  pass
B2           2      +287.1  168.4 / 320       192.3     176.0  pass
C1        4606       -31.2  217.3 / 320       243.3     147.6  FAIL setup
C2          78      +129.8  251.6 / 320       119.9     122.9  pass
C3           3      +430.2  219.4 / 320       146.3      71.1  pass
D1         160      +180.4  223.0 / 320       212.6     124.2  pass
D2         256      +516.5   12.2 / 227         6.4      48.6  pass
D3        3744      +100.8  287.8 / 320       213.6     152.0  pass
D4        1719        +6.6  280.4 / 320       336.9     146.5  pass
E1        1155       +15.9  268.8 / 320        89.5      97.3  pass
E2        1440       +59.5  285.1 / 320       184.3     141.9  pass
F1          32       +50.6  223.0 / 320       209.5      97.3  pass
G1        5332      +160.4  297.0 / 320       328.2     149.7  pass
G2         404      +446.3  207.9 / 320        93.9      99.8  pass
H1           9      +464.6  291.6 / 320       369.6     144.8  pass
Q1          91        +0.2  265.6 / 320       238.7     125.6  pass
R1        8879       +80.5  291.6 / 320       299.3     176.0  pass
=======  =====  ==========  ===========  ==========  ========  ======

The core pipeline (Q1, +0.2 ps), the eligibility to the command ports (A1,
+3.1 ps) and the store word returned to the core (D4, +6.6 ps) are the next
closest. At global route, with estimated parasitics, run r05 passed every
segment, and run r07 failed one slew on the east outputs (G1, 321.1 ps
against 320 ps), which is 297.0 ps once routed. The figures through the
SRAMs rest on their typical-only models and are estimates. The ECO of run
r07 mends C1 by sizing (+10.2 ps in its first session), but its detailed
route did not fit in memory, so the final database keeps the miss.
