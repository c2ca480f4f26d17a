# Kauri-QM frame queue manager

Kauri-QM is the frame queue manager of a 200 Gb/s networking DPU. It keeps
1,024 frame queues of 52-bit frame descriptors as linked lists in a store of
4,096 slots, takes one command per cycle from eight west command ports
(enqueue, dequeue, configuration), schedules eight channels of work queues by
strict priority and weighted round-robin, discards by WRED in 32 congestion
groups, and delivers dequeued descriptors on eight east channel ports. It is
one flat ASAP7 block at 900 MHz with 23 SRAM macros, in a 3:1 die of
434.16 x 144.72 um.

The block is **not signed off**. Run r08 routed it in the locked outline
with a planned clock tree and ran the whole sign-off on the routed database before its
ECO: SIGNOFF FAIL, with 20 checks passed, gate simulation failed on the two
directed tests that also fail in the testbench, and setup (-1.8 ps), slew,
clock slew, the VSS drop, bench, coverage and mutants open. The open items
are listed below.

![Routed block, run r08, M4 to M7](runs/kauri_qm_routed.png)

The four queue-descriptor macros stand in the west half, the sixteen store
banks in the east half, commands enter on the west edge and results leave
on the east edge. The clock tree is planned (`flow/clock_tree.tcl`): a trunk
across the middle of the core with eight zone taps, clock gates beside their
registers, and SRAM clock pins 90 ps ahead of the registers.

## Targets and results

The table gives each target of the requirements and of the closure work
against the latest measured figure, with the run and commit that made it.
Runs are described in `runs/runs.rst`. Run r08 is the frozen RTL (files of
`f3c6845`) built with the stage scripts of `4adea4c`, and its sign-off
figures come from `make signoff ECO_REPAIR=0` with `--record` on that build. The RTL has changed once
since (DR-20, the slot pool's readiness), which run r08 does not contain.
Every figure through an SRAM rests on its typical-only model and is an
estimate.

| Target | Required | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV | 1.111 ns, WNS >= 0 | -1.8 ps, 2 endpoints into a queue-descriptor macro (sign-off, before ECO); +6.2 ps after the ECO stage (flow extraction) | r08, `4adea4c` | open |
| Hold, SS and FF, both modes | >= 0 | every check met (sign-off, before ECO) | r08, `4adea4c` | met |
| Slew | Liberty, 320 ps | 11 pins over, worst 321.4 ps (sign-off, before ECO); after the ECO 1 other pin at 332.2 ps | r08, `4adea4c` | open |
| Clock slew | 60 ps at SS, TT and FF | 65.9 ps SS (5 pins), 60.1 ps TT (2 pins, also sign-off), 58.7 ps FF (`make clock-targets`) | r08, `4adea4c` | open |
| Clock skew | 50 ps | 76.4 ps over the registers; SRAM pins 90 ps ahead by design, 149.9 ps over both | r08, `4adea4c` | open |
| Clock insertion | 350 ps | 416.7 ps at SS | r08, `4adea4c` | open |
| Hold buffers | 1,500 | 2,496 | r08, `4adea4c` | open |
| Dequeue latency | <= 10 cycles | 7 cycles on the RTL and on the final netlist (`make netlist-latency`) | r08, `4adea4c` | met |
| Sustained even mix over 256 queues | >= 0.9 commands/cycle | 1.000 on the RTL | `test=workload`, r08 | met |
| One command per cycle, any stream | 1 per cycle | 0.572 for a stream to one queue-descriptor bank (DR-14); 0.918 for a burst of 90 dequeues on one store bank (DR-21) | `test=bank_stride`, `test=store_bursts`, r08 | open |
| Utilization | outline at 52%, at most 53% placed and final | 52.1% outline, 52.6% placed, 53.47% final | r08, `4adea4c` | open |
| SLVT share | <= 25% | 14.5% final | r08 | met |
| Static IR drop | <= 2% per rail | VDD 1.99%, VSS 2.09% at the group-configuration macro (estimate, SRAM power as specified) | r08, `4adea4c` | open (VSS) |
| DRC and LVS | no error beyond a stock block's | DRC and LVS pass | r08, `4adea4c` | met |
| Scan | 8 chains, full scan | 8 chains of 1,935 and 1,936 flops, ordered by clock leaf, each flushed on the final netlist | r08 | met |
| No control output unknown after reset | four-state simulation | pass on the RTL and the final netlist | r08 | met |
| Bus plan against routed database | every segment meets setup, slew and spacing | every segment meets setup, longest hop 148.9 um; Q1 slew 321.4 ps | r08, `4adea4c` | open |
| Die | 3:1, 62,831.0 to 62,832.5 um2 | 434.16 x 144.72 um, 62,831.6 um2 | r08 | met |
| Clock gates | scheduler and group state | 8 channel gates, 32 group gates | `f3c6845` | met |
| Cell count | planned 100,000 at NUM_WQ = 4 | 100,607 synthesized | r08 | met |
| Macro area | 17,483.6 um2 | 17,483.6 um2 | r08 | met |

## Status

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`, DR-01 to DR-25), the bus plan
(`doc/bus_plan.rst`), the integration notes (`doc/integration.rst`), the
model checks (`doc/model_check.rst`, `make model`), the full-size RTL with
all 23 macros, frozen, the self-checking testbench with its reference model
and the directed tests of the second review of the plan, constraints by
mode, and the flow from synthesis to GDS in the project's own stages: the
locked 3:1 outline, a macro grid, a planned clock tree with scan chains
ordered by clock leaf, repair that holds the bus plan's repeater spacing,
an incremental ECO stage, and the hand-off views with their read-backs.
`signoff` passes 20 checks on the routed block of run r08, among them DRC,
LVS, routing, equivalence, crossings, every hold check, power and the
goals, and fails gate simulation on the two bench runs that fail on the
frozen RTL (run r08, SIGNOFF FAIL). `.ci/run` passes on a clean checkout
with an empty home folder, checked at `4adea4c` with the DR-20 change in
15 min 36 s.

Open, each with its figure in `signoff/pending`: setup (-1.8 ps at SS on
two endpoints) and slew (11 pins, worst 321.4 ps) on the routed block before
the ECO, which mends both but leaves one other slew pin; the clock-tree
targets (skew, insertion delay, clock slew, hold buffers); utilization after
the tree and hold repair (53.47% against 53%); bus-plan segment Q1 (the same
slew pin); the static drop of VSS (2.09%); the one-bank stream rates
(DR-14, 0.572; DR-21, 0.918);
the three-cycle wait after the last frame of a higher work queue (DR-05);
coverage and mutants, which cannot run while the DR-21 test fails, and gate
simulation of the same test; the hand-off read-back, whose 7 faults on run
r08 are counted but not printed (`make handoff-check`). The RTL
change for DR-20 (the last never-used slot granted one cycle late) has
passed the testbench and CI but has not been through the back end.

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
| `make handoff` | GDS, netlist, abstract LEF, SPEF and a Liberty model per corner (SS, TT, FF), and the SDC of both modes, in `build/flow/handoff/` |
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
stage mends the routed database and routes only the changed nets and the
nets over the changed cells, with every other net held (`ECO_REPAIR=0`
passes the routed database on unchanged).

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
