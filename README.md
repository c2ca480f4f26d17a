# Kauri-QM frame queue manager

Kauri-QM is the frame queue manager of a 200 Gb/s networking DPU. It keeps
1,024 frame queues of 52-bit frame descriptors as linked lists in a store of
4,096 slots, takes one command per cycle from eight west command ports
(enqueue, dequeue, configuration), schedules eight channels of work queues by
strict priority and weighted round-robin, discards by WRED in 32 congestion
groups, and delivers dequeued descriptors on eight east channel ports. It is
one flat ASAP7 block at 900 MHz with 23 SRAM macros, in a 3:1 die of
434.16 x 144.72 um.

Run r30 built main in one piece from a clean folder and its sign-off
ends **SIGNOFF PASS** (`runs/r30_clean_build.rst`). The block is
**not signed off** in full, because two of the project's own checks
fail: utilization and the clock-tree targets (`signoff/pending`). The
bus plan passes on the final database: every segment meets setup, slew,
layers and spacing, and every register path longer than a third of the
core belongs to a segment, the arbiter's stage-1 select back to the
command ports as segment A2 (`026cc0b`). Main's RTL carries three mends of function found by
the testbench since run r24: a bank map's drain node refills the slot
pool whenever the pool wants one, also with both maps in use
(`e5d825a`), the average of an enqueue's commit moves by the averaging
weight of the group that it updates (`ff35450`), and a drain-register
node that the pool takes counts in the next cycle's readiness
(`be4ddd7`). The shift-mode constraints time `scan_en` with
the north ports' budget (`af9b868`), and the hand-off views carry its
setup and hold (`f86932f`). The clock tree sets the bank-group station
registers 90 ps ahead of the other registers, as it does the store banks
(`66af9b1`). The ECO stage clocks a failing path's launching register one
tree buffer earlier where its inputs have the time, in up to four rounds
(`b724512` to `4eddfbe`), and the finish stage routes again every net
whose wire stops short of a macro pin (`147a294`).

Run r30 is a clone of `026cc0b` with an empty build folder and an empty
home folder, built by `make signoff` with `--record`. Its RTL,
constraints and flow are run r29's, and each stage's database came out
the same as r29's. The flow took 2:57 from synthesis to the hand-off
views, and the sign-off with the project's own checks another 44 minutes
(3:41 in all). Setup passes in every mode and
corner (+7.5 ps at SS in `func`), and so do hold (+6.5 ps at FF), the bench, coverage, mutants, gate simulation,
equivalence, DRC, LVS, routing, the static drop and the electrical
limits. `--record` wrote the same figures that `runs/signoff.csv` held
from r29. Runs r24, r29 and r30 are the
builds of main from an empty folder that ended SIGNOFF PASS; r24 is main
at `d750abd`, before the mends.

Release 1.0 (`afd34c4`, RTL `c9c5339`, runs r14 and r17) stays the last
release; its sign-off ended SIGNOFF OPEN on the DR-21 bench run, at 53.67%
utilization.

![Routed block, runs r29 and r30 (final database, the same in both), M4 to M7](runs/r29_routed.png)

The four queue-descriptor macros stand in the west half, the sixteen store
banks in the east half, commands enter on the west edge and results leave
on the east edge. The clock tree is planned (`flow/clock_tree.tcl`): a trunk
across the middle of the core with eight zone taps, clock gates beside their
registers, and SRAM clock pins and the bank-group station registers on
taps of their own, 90 ps ahead of the registers.

## Targets and results

The table gives each target of the requirements and of the closure work
against run r30: main at `026cc0b` (RTL `be4ddd7`), built from a clean
folder and judged by `make signoff` with `--record`. Runs are described
in `runs/runs.rst`, r25 to r30 in `runs/r25_weights_build.rst`,
`runs/r26_eco_clock_advance.rst`, `runs/r27_clean_build.rst`,
`runs/r28_station_lead.rst`, `runs/r29_clean_build.rst` and
`runs/r30_clean_build.rst`. The bus-plan tables, the pin tables and the
integration figures are r30's. Every figure through an SRAM rests on its
typical-only model and is an estimate.

| Target | Required | Measured (run r30) | Check | State |
|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV | 1.111 ns, WNS >= 0 | +7.5 ps in `func`, scheduler to the link store's macro (r28: +2.3 ps); +8,704.6 ps in `shift` | `signoff` slack | met |
| Hold, SS, TT and FF, both modes | >= 0 | +6.5 ps at FF, +19.1 at TT, +31.0 at SS | `signoff` slack | met |
| `scan_en` in `shift`, 500 ps / 0 ps | setup and hold at every SE pin and clock-gate test enable | setup +8,704.6 ps at SS (the worst shift path, `scan_en` to a clock gate's test enable); hold met with every other path of the shift mode (+6.5 ps at FF) | `signoff` slack | met |
| Slew, capacitance, fanout | Liberty, 320 ps | no pin over | `signoff` electrical | met |
| Clock slew | 60 ps at SS, TT and FF | 51.6 ps at SS, 45.2 ps at TT, 43.2 ps at FF at every register and SRAM clock pin | `make clock-targets`, `signoff` clocks | met |
| Clock skew | 50 ps | 169.8 ps over registers and SRAM pins (312.3 to 482.2 ps; r28: 155.4 ps, r20: 111.6 ps); the SRAM pins and the station registers lead by design, and the ECO clocks 10 registers one tree buffer earlier | `make clock-targets` | open |
| Clock insertion | 350 ps | 482.2 ps at SS (r28: 450.8 ps, r20: 418.6 ps) | `make clock-targets` | open |
| Hold buffers | 1,500 | 3,981 (r28: 2,914, r24: 3,373, r20: 2,382); the ECO's first round added 880 at the command-port registers | `make clock-targets` | open |
| Dequeue latency | <= 10 cycles | 7 cycles on the RTL and the final netlist | `signoff` goals, `make netlist-latency` | met |
| Sustained even mix over 256 queues | >= 0.9 commands/cycle | 1.000 on the RTL | `signoff` goals | met |
| One command per cycle, any stream | 1 per cycle | 1.000 for every store burst of the bench, also three one-bank bursts in a row (DR-21); 0.572 for a long enqueue stream over 32 frame queues of one queue-descriptor bank (DR-14); 1.000 for 100 enqueues into a store bank that holds every free slot, also straight after a one-bank dequeue burst of any length (wait 0 cycles), also from one port; 1.000 for 100 enqueues straight after a whole-bank dequeue burst on one bank and a shorter burst on a second bank; 0.868 for 100 enqueues from a one-bank free list in the store (DR-26) | `test=bank_stride`, `test=store_bursts`, `test=store_refill`, `test=store_free_list` | open |
| Utilization | outline at 52%, at most 53% placed and final | 53.67% synthesized before the readiness mend (outline 52.07% at RTL freeze), 54.43% placed, 55.67% final | `make layout-targets`, `make ci-place` up to the listed placed figure | open |
| SLVT share | <= 25% | 15.0% final | `make layout-targets` | met |
| Static IR drop | <= 2% per rail | VDD 1.12%, VSS 1.36% at the workload's power (estimate) | `signoff` ir | met |
| Power | workload, sign-off corner | 174 mW at TT (estimate) | `signoff` power | measured |
| DRC and LVS | no error beyond a stock block's | DRC: 0 judged markers in 132 of 660 windows; LVS: every item passes (the finish stage found no macro pin short of its wire in r30) | `signoff` drc, lvs | met |
| Scan | 8 chains, full scan | 8 chains, 16,314 flops, each flushed on the final netlist (2,296 shift cycles) | `make scan-shift` | met |
| No control output unknown after reset | four-state simulation | pass on the RTL and the final netlist | `make four-state` | met |
| Bus plan against routed database | every bus longer than a third of the core planned; every segment meets setup, slew, layers and spacing | 19 segments pass, the least setup slack +9.5 ps (A2, the arbiter's stage-1 select back to the command ports), D4 (store read) +64.6 ps, longest hop 152.1 um against 180; each of the 11,405 register paths longer than a third of the core belongs to a segment | `make bus-plan` | met |
| Hand-off timing models | 5 ps of optimism | read-backs pass with the `scan_en` arcs, views within 0.1 ps of the block at SS, TT and FF | `make handoff-check` | met |
| Die | 3:1, 62,831.0 to 62,832.5 um2 | 434.16 x 144.72 um, 62,831.6 um2 | `signoff` goals | met |
| Clock gates | scheduler and group state | 8 channel gates, 32 group gates | `signoff` | met |
| Cell count | planned 100,000 at NUM_WQ = 4 | 108,238 synthesized (the bank maps of DR-21 add about 6,900, the averaging weights about 640) | `signoff` size | met |
| Macro area | 17,483.6 um2 | 17,483.6 um2 | `signoff` goals | met |

## Release notes

Release 1.0 is `afd34c4`, with the RTL of `c9c5339` and the flow of
`6e4c083` (runs r14 and r17, SIGNOFF OPEN on the DR-21 bench run). Main
has moved on since: the RTL changes of DR-21 (`f306cc6` to `366ddb9`,
`ed076bd` and `4a0b0cf`), the refill of DR-26 (`1e9d625`) and its spill and
refill rules (`48867e6`), their tests,
and a floorplan check that reports a listed utilization miss as open
(`a42d026`), the SRAM clock tree in taps and half-trunks (`d3ba2d7`), and
an ECO that reads the constraints after the SPEF (`d453199`), the drain
refill with both bank maps in use (`e5d825a`), the averaging weights of
the commit (`ff35450`), `scan_en` timed in the shift mode and in the
hand-off views (`af9b868`, `f86932f`), and a floorplan check that holds
the placed utilization to the figure that the open items list
(`7ba9616`), the ECO's clock advance (`b724512` to `4eddfbe`), the
finish stage's route of the nets short of a macro pin (`961c89a`,
`147a294`), the station registers' clock lead (`66af9b1`) and the slot
pool's readiness mend (`be4ddd7`), and the bus plan's segment A2
(`026cc0b`). No release has been cut from main yet. Runs r24 (main at
`d750abd`), r29 (main at `e5d99a6` with the finish stage of `147a294`)
and r30 (main at `026cc0b`) are main built from an empty folder, and
their sign-offs end SIGNOFF PASS.
Main delivers:

* the RTL with all 23 macros, its specification, interface, design review
  (DR-01 to DR-26), Murphi models and self-checking testbench;
* the flow from the sources to GDS in the project's own stages, with the
  locked 3:1 outline, a macro grid, a planned clock tree, scan chains
  ordered by clock leaf, an ECO stage on the routed database (repair on
  extracted parasitics, with placement estimates for the nets it changes,
  and a route that keeps every untouched net's wires) and the hand-off
  views (GDS, netlist, abstract LEF, SPEF, a late and an early timing view
  per corner, SDC of both modes) with their read-backs;
* the integration notes (`doc/integration.rst`, `doc/integration_pins.rst`)
  with run r30's figures, and the bus plan (`doc/bus_plan.rst`) with run
  r30's measured tables, printed by `scripts/bus_plan_tables.py`;
* the records of runs r22 to r30 and `runs/signoff.csv` (written by run
  r30's sign-off with `--record`), which a later `make signoff` compares
  with.

What stays open:

* utilization 55.67% final and 54.43% placed against 53% (run r30, as
  r29; r28 had 55.46%, r24 55.28%): the synthesized cells at scan area
  already fill
  the core to 53.67% since the bank maps of DR-21 and the averaging
  weights, and the taps, the clock tree and the hold buffers add the rest.
  Three attempts before the maps are recorded (r08, r14, r16, best
  53.29%); ABC's area script takes half a point off at synthesis, which
  is not enough;
* the clock-tree targets after four attempts: skew 169.8 ps, insertion
  482.2 ps, 3,981 hold buffers (run r30, as r29, whose ECO added 880 at
  the command-port registers; r28 had 155.4 ps, 450.8 ps and 2,914, and the
  best build, r20, 111.6 ps, 418.6 ps and 2,382). One tap has come out
  slow in every layout since r22. The fourth attempt, in r24, cut wide
  taps in two by a spread limit; it left sparse taps with 117 and 130 ps
  of slew and read -200.2 ps of setup at global route before repair
  (against -108.9 ps), and was not adopted (`runs/r24_clean_build.rst`,
  section 3);
* DR-14 (0.572 commands per cycle for a long enqueue stream over 32 frame
  queues of one queue-descriptor bank), DR-05 (a three-cycle wait after the
  last frame of a higher work queue) and the rest of DR-26 (0.868 commands
  per cycle for 100 enqueues from a one-bank free list in the store, which
  is left only after both bank maps were in use);
* DRC is judged on 132 of the die's 660 windows in each run. The layouts
  of runs r18, r19 and r20 each passed two more draws (seeds 2 and 3, overlap
  not counted); the layout of r21 passed one more (seed 2), and that of
  r23, built again in r24, two more (seeds 2 and 3); the layout of r29,
  built again in r30, has had only the sign-off's own draw. In run r16 the router
  reached a clock gate's `CLK` pin with a V1 cut 18.4 nm from the pin's own
  cut, against 23 nm, because its rules have no corner spacing of V1. Any
  build can place such a cut at a gate of that cell;
* channel 3's clock gate enabled in every cycle changes no output and no
  test fails on it: it survived the mutant draw of r28's RTL (29 of 30;
  the bars are met), and the draw of main's RTL, moved by the readiness
  mend's lines, no longer holds it (the sign-offs of runs r29 and r30). A
  testbench check of every
  gate's enable while idle caught it, but reaches inside the design, which
  the sign-off's design check refuses, so it was not committed
  (`doc/spec.rst`, section 7.2).

## Status

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`, DR-01 to DR-26), the bus plan
(`doc/bus_plan.rst`), the integration notes (`doc/integration.rst`), the
model checks (`doc/model_check.rst`, `make model`), the full-size RTL with
all 23 macros, the self-checking testbench with its reference model and the
directed tests of the second review of the plan, constraints by mode, and
the flow from synthesis to GDS in the project's own stages. The two
function faults that the testbench found after run r24 (enqueues held up
to 53 cycles after one-bank dequeue bursts on two banks, and an enqueue
racing a group move that moved the new group's average by the old group's
weight), and the enqueue held one cycle when a bank-map node lands
(`be4ddd7`), are mended in the RTL and the reference model, and `scan_en`
is timed in the shift mode. Runs r18, r19, r21, r23, r24, r29 and r30
ended SIGNOFF PASS; runs r24, r29 and r30 are main built from an empty
folder and signed off in one `make signoff`, r29 and r30 with every mend
above, the station registers' clock lead and the finish stage's check of
macro pins, and r30 with the bus plan's segment A2, against which
`make bus-plan` passes. `.ci/run`
passes on a clean checkout with an empty home folder, checked at
`7a52c31` in 14 min; the commit after it changes only this line.

Open, each with its figure and cause in `signoff/pending`: utilization,
the clock-tree targets (skew, insertion, hold buffers), DR-14, DR-05 and
the rest of DR-26. The block is therefore not
signed off in full, although its sign-off run ends SIGNOFF PASS. The
sign-off's `lock` check needs the locked limits beside the checkout; they
were linked beside the r30 clone.

## Tools

The project needs `signoff` (the sign-off command, version 1.6d), OpenROAD
and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
the slang front end, Verilator, Icarus Verilog 13 and Python 3 for the scan
and four-state simulations, KLayout for the picture, and rumur for
`make model` (Debian package `rumur`, not used in CI).

## Use

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs `signoff run signoff/kauri_qm.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with its constraint and floorplan checks
(`make ci-place`), and `signoff run --early` on the placed database. Other
targets:

| Target | Result |
|---|---|
| `make signoff` | the block from the sources to GDS and the hand-off views, then `signoff ... --record` (which rewrites `runs/signoff.csv`; `RECORD=` leaves it and compares) and every check below; outcomes in `build/signoff/summary.txt` |
| `make bench` | design and bench checks of `signoff` |
| `make synth`, `make floorplan`, `make place` | flow stages, databases under `build/flow/<stage>/` |
| `make cts`, `make route`, `make eco`, `make final` | clock tree, routing, ECO, and the final database, netlist, DEF and GDS |
| `make handoff` | GDS, netlist, abstract LEF, SPEF, a late and an early Liberty view per corner (SS, TT, FF), and the SDC of both modes, in `build/flow/handoff/` |
| `make handoff-check` | each hand-off view read back by OpenROAD, Yosys or KLayout, and the timing models against the block (`doc/integration.rst`) |
| `make handoff-pins PINS_RUN=rNN` | the pin and strap tables of `doc/integration_pins.rst` from the final database |
| `make check-floorplan` | outline, floorplan and scan rules on the placed database |
| `make scan-shift` | shift simulation through every chain of a database (`CHECKS_ODB`) |
| `make four-state` | four-state simulation after reset, RTL and netlist |
| `make layout-targets` | SLVT share, utilization and east zone density of a database |
| `make clock-targets` | skew, insertion delay, clock slew and hold buffers of a routed database |
| `make bus-plan` | the bus plan against the routed database |
| `make netlist-latency` | the latency test of the testbench on the final netlist |
| `make picture`, `make picture-routed` | `runs/kauri_qm_placed.png` from the placed database, `runs/kauri_qm_routed.png` from the final GDS |
| `make model` | the two Murphi models |

A stage is redone when the content of one of its inputs changes. The ECO
stage mends the routed database in up to four rounds, judging it by the
extracted parasitics and the nets that it changes by placement estimates
(run r14: -15.3 ps routed, -0.6 ps after one round, +4.8 ps after two).
In each round a register that starts a failing setup path, and whose
inputs have the time to spare, takes its clock one tree buffer earlier
(`doc/spec.rst`, section 6.5). Only the nets of new and resized cells,
the clock nets of moved registers and the nets over them lose their
wires, and every other net keeps its wires and guides, which the router
starts from (in run r12, 1,500 nets got new wires). Threshold swaps keep
their wires, and a net that is routed again with a load near the slew
limit is buffered halfway first (`ECO_REPAIR=0` passes the routed
database on unchanged). A route that stops on DRT-1231 (a pin without an
access point) is started again in a new session with the named nets
opened. Before fill, the finish stage checks that the wire of every
macro signal pin's net touches the pin on the pin's layer, routes each
net that does not again, and stops if a pin is still not reached
(`flow/reroute.tcl`; the route stage in run r27 and the ECO routes in
run r28 left wires short of a mirrored store bank's pins with no
violation reported). The stages run on 8 threads
(`NUM_CORES`), and detailed routing and the ECO routes on 12
(`ROUTE_CORES`); a build repeats exactly only at the same thread counts
(run r14 repeated run r13's figures through routing to the last digit, and
run r15 run r14's through the final database, and run r24 runs r22's and
r23's through the sign-off). A first try of run r16, which shared the host
with another build, differed from its second try from the clock tree on,
at the same thread counts; the cause was not traced. Run r24 shared the
host with two experiments at global route and repeated exactly, and run
r27, beside a detailed-route probe, repeated r25's figures through routing
and r26's through the ECO stage.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, SRAM and clock-gate wrappers |
| `tb/` | top-level testbench, stimulus classes, behavioural models of the kit macros (`tb/macros`) |
| `model/` | reference model of the command semantics, Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS settings for synthesis and the project's own Tcl stages |
| `scripts/` | floorplan and scan rule check, scan shift, four-state and netlist latency simulations, layout and clock targets, bus-plan check, hand-off read-backs, unit and power tables, layout pictures |
| `tests/cases/` | benches of the scan shift and four-state simulations, bad inputs of the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, bus plan, model check, integration notes |
| `runs/` | run table, run records, the layout pictures and `signoff.csv` |
