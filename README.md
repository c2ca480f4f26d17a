# Kauri-QM frame queue manager

Kauri-QM is the frame queue manager of a 200 Gb/s networking DPU. It keeps
1,024 frame queues of 52-bit frame descriptors as linked lists in a store of
4,096 slots, takes one command per cycle from eight west command ports
(enqueue, dequeue, configuration), schedules eight channels of work queues by
strict priority and weighted round-robin, discards by WRED in 32 congestion
groups, and delivers dequeued descriptors on eight east channel ports. It is
one flat ASAP7 block at 900 MHz with 23 SRAM macros, in a 3:1 die of
434.16 x 144.72 um.

The block is **not signed off**, and release 1.0 is not cut: no whole
sign-off run of the final database has been made at one commit. The latest
build, run r10, routed the block with no router violation. Its ECO held the
untouched nets as special wires, which left a short and 312 spacing errors.
Run r12 routed the same repair again with the untouched nets' wires kept as
regular wires (`82b7c05`): the sign-off of that ECO database passes setup
(+9.0 ps at SS), hold (+3.0 ps at FF), slew and load, DRC, LVS and routing,
and of the checks run on it misses only the clock slew limit at TT, by
0.12 ps on one register pin.
Run r13, the first build with the measured-step clock tree through routing
(`597f82b` from the ECO on), meets the clock slew limit at every corner and
cuts the skew to 128.2 ps, and passes LVS, hold, slew and load, IR, the
hand-off check, routing and the netlist latency. Its ECO put a slew buffer on the
worst path, so it misses setup by 7.2 ps at SS, and its sign-off had not
ended at DRC and the clock checks when these figures were written. The
open items are listed below.

![Routed block, run r12 (ECO database), M4 to M7](runs/kauri_qm_routed.png)

The four queue-descriptor macros stand in the west half, the sixteen store
banks in the east half, commands enter on the west edge and results leave
on the east edge. The clock tree is planned (`flow/clock_tree.tcl`): a trunk
across the middle of the core with eight zone taps, clock gates beside their
registers, and SRAM clock pins 90 ps ahead of the registers.

## Targets and results

The table gives each target of the requirements and of the closure work
against the latest measured figure, with the run that made it. Run r10 is
the RTL of `c9c5339` built by the flow of `8b6deb6` through detailed
routing and of `1a96ff4` from the ECO on (the two differ only in the ECO
stage, the hand-off views and the thread count of routing). Run r12 is
r10's first ECO repair routed again by the ECO route of `82b7c05`. Run r13
is the RTL of `c9c5339` built from a clean clone through detailed routing
with the flow of `e121399`, and from the ECO on with that of `597f82b`
(no input of an earlier stage differs). Runs are
described in `runs/runs.rst`. Every figure through an SRAM rests on its
typical-only model and is an estimate.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV | 1.111 ns, WNS >= 0 | +9.0 ps on r12's ECO database (sign-off); -7.2 ps on 3 endpoints on r13's final database, after its ECO put a slew buffer on the worst path | r12, r13 | met in r12, open in r13 |
| Hold, SS and FF, both modes | >= 0 | every check met on the ECO databases of r12 (worst +3.0 ps at FF) and r13 (sign-off) | r12, r13 | met |
| Slew, capacitance, fanout | Liberty, 320 ps | no pin over on the ECO databases of r12 and r13 (sign-off) | r12, r13 | met |
| Clock slew | 60 ps at SS, TT and FF | 54.5 / 49.7 / 48.2 ps at SS, TT, FF (`make clock-targets`, r13); 60.12 ps at TT on 1 pin in r12's sign-off, before the measured-step tree; r13's sign-off clocks check had not ended | r12, r13 | met in r13 by the own check |
| Clock skew | 50 ps | 128.2 ps over registers and SRAM pins (276.1 to 404.3 ps, `make clock-targets`); the SRAM pins lead by design | r13 | open |
| Clock insertion | 350 ps | 404.3 ps at SS | r13 | open |
| Hold buffers | 1,500 | 2,898 (`make clock-targets`; the tree stage reported 1,982) | r13 | open |
| Dequeue latency | <= 10 cycles | 7 cycles on the RTL (`signoff`) and on the final netlist (`make netlist-latency`) | r10, r13 | met |
| Sustained even mix over 256 queues | >= 0.9 commands/cycle | 1.000 on the RTL | r10, `test=workload` | met |
| One command per cycle, any stream | 1 per cycle | 0.572 for a stream to one queue-descriptor bank (DR-14); 0.918 for a burst of 90 dequeues on one store bank (DR-21) | r10, `test=bank_stride`, `test=store_bursts` | open |
| Utilization | outline at 52%, at most 53% placed and final | 52.1% outline, 52.68% placed, 53.67% final (`make layout-targets`) | r13 | open |
| SLVT share | <= 25% | 11.1% final | r13 | met |
| Static IR drop | <= 2% per rail | VDD 1.04%, VSS 1.18% at the workload's power (final database; estimate, SRAM power as specified) | r13 | met |
| DRC and LVS | no error beyond a stock block's | DRC, LVS and routing pass on r12's ECO database; LVS and routing pass on r13's, whose DRC had not ended | r12, r13 | met in r12 |
| Scan | 8 chains, full scan | 8 chains of 1,936 flops, ordered by clock leaf, each flushed on the final netlist | r10, r13 | met |
| No control output unknown after reset | four-state simulation | pass on the RTL and the final netlist | r10 | met |
| Bus plan against routed database | every segment meets setup, slew and spacing | every segment passes in r13 (worst slew 291.9 ps, longest hop 150.8 um), but 4 groups of long paths from `u_arbiter/s1_slot_reserved` to the port registers lie outside the plan (`make bus-plan`) | r13 | open |
| Hand-off timing models | 5 ps of optimism | `make handoff-check` passes at SS, TT and FF on r13's final database and on r10's (views of `e9b9388`, within 0.01 ps on r10) | r10, r13 | met |
| Die | 3:1, 62,831.0 to 62,832.5 um2 | 434.16 x 144.72 um, 62,831.6 um2 | r10 | met |
| Clock gates | scheduler and group state | 8 channel gates, 32 group gates | r10 | met |
| Cell count | planned 100,000 at NUM_WQ = 4 | 100,160 synthesized (`signoff`) | r10 | met |
| Macro area | 17,483.6 um2 | 17,483.6 um2 | r10 | met |

## Release notes

Release 1.0 has not been cut, because the block is not signed off. The
candidate is the flow of `597f82b` (run r13, not yet signed off), which
delivers:

* the frozen RTL with all 23 macros, its specification, interface, design
  review (DR-01 to DR-25), Murphi models and self-checking testbench;
* the flow from the sources to GDS in the project's own stages, with the
  locked 3:1 outline, a macro grid, a planned clock tree, scan chains
  ordered by clock leaf, an ECO stage on the routed database and the
  hand-off views (GDS, netlist, abstract, SPEF, a late and an early timing
  view per corner, SDC of both modes) with their read-backs;
* the integration notes (`doc/integration.rst`, `doc/integration_pins.rst`)
  and the bus plan (`doc/bus_plan.rst`).

What stays open is listed under Status and in `signoff/pending`.

## Status

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`, DR-01 to DR-25), the bus plan
(`doc/bus_plan.rst`), the integration notes (`doc/integration.rst`), the
model checks (`doc/model_check.rst`, `make model`), the full-size RTL with
all 23 macros, frozen, the self-checking testbench with its reference model
and the directed tests of the second review of the plan, constraints by
mode, and the flow from synthesis to GDS in the project's own stages. In
run r10 the routed database passes DRC, LVS, routing, the grid and the
static drop (VDD 0.99%, VSS 1.14%, where r08 had 2.09%), equivalence,
crossings, structure, power (170.8 mW, 136.5 mW of it the SRAMs' estimate)
and every hold check, and the ECO stage takes its setup and slew misses
away in one round. The ECO route keeps the untouched nets' wires, and its
database passes DRC, LVS, setup, hold, slew and load (run r12). The
hand-off views match the block within 0.01 ps at every port and corner
(`make handoff-check` on r10's ECO database). `.ci/run` passes on a clean
checkout with an empty home folder, checked at `597f82b` in 31 min 0 s
while a release build shared the host.

Open, each with its figure in `signoff/pending`:

* clock slew 60.12 ps at TT on one register pin of congestion group 19
  (sign-off `clocks`, run r12, before the measured-step tree; r13's
  sign-off clock check had not ended);
* the clock-tree targets after three attempts: the third, a balance by
  measured step (`5135e8a`), routed in run r13, gives skew 128.2 ps with
  the SRAM pins, insertion 404.3 ps and 2,898 hold buffers, and meets the
  clock slew limit at every corner;
* setup in run r13 (-7.2 ps at SS on 3 endpoints): the ECO's slew repair
  put a buffer on the worst path while judging it by wire-load models, the
  first round went from -15.3 to -30.0 ps (flow's extraction), and the
  second round's threshold swaps won back all but 7.2 ps;
* the bus plan's coverage in run r13: 4 groups of long paths from
  `u_arbiter/s1_slot_reserved` to the port registers, not in the plan;
* utilization after the tree and hold repair (53.67% against 53%, r13);
* the one-bank stream rates (DR-14, 0.572; DR-21, 0.918) and the
  three-cycle wait after the last frame of a higher work queue (DR-05);
* coverage and mutants, which cannot run while the DR-21 test fails, and
  gate simulation of the same test.

The sign-offs of runs r10, r12 and r13 were made in partial runs side by
side (`--only` with its own `--out`), because a whole run on the present
hosts would not have ended within the session, and `record` was not run.
The block is not signed off.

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
| `make signoff` | the block from the sources to GDS and the hand-off views, then `signoff` and every check below; outcomes in `build/signoff/summary.txt` |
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
stage mends the routed database in up to two rounds. Only the nets of new
and resized cells and the nets over them lose their wires, and every other
net keeps its wires and guides, which the router starts from (in run r12,
1,500 nets got new wires). Threshold swaps keep their wires, and a net that
is routed again with a load near the slew limit is buffered halfway first
(`ECO_REPAIR=0` passes the routed database on unchanged). The stages run on 8 threads
(`NUM_CORES`), and detailed routing and the ECO routes on 12
(`ROUTE_CORES`); a build repeats exactly only at the same thread counts.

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
