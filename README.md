# Kauri-QM frame queue manager

Kauri-QM is the frame queue manager of a 200 Gb/s networking DPU. It keeps
1,024 frame queues of 52-bit frame descriptors as linked lists in a store of
4,096 slots, takes one command per cycle from eight west command ports
(enqueue, dequeue, configuration), schedules eight channels of work queues by
strict priority and weighted round-robin, discards by WRED in 32 congestion
groups, and delivers dequeued descriptors on eight east channel ports. It is
one flat ASAP7 block at 900 MHz with 23 SRAM macros. The block is **not
signed off**: it has been routed to GDS and run through the whole sign-off
once (run r07), which leaves setup, hold and slew misses on the routed
database and the open items listed below.

![Placed layout, run r07](runs/kauri_qm_placed.png)

The block is 429.84 x 146.34 um (die), with the four queue-descriptor
macros in the west half, the sixteen store banks in the east half, commands
on the west edge and results on the east edge. The RTL is frozen at commit
`e195597` (its files are those of `f3c6845`), and the outline with it.

## Targets and results

The table gives each target of the requirements against the latest measured
figure, with the run and commit that made it. Runs are described in
`runs/runs.rst`. Run r07 is the RTL of `f3c6845` routed with the stage
scripts of `51ea0be` to `b407345`, and its sign-off figures come from
`make signoff` at commit `b407345`. Every figure through an SRAM rests on
its typical-only model and is an estimate.

| Target | Required | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV | 1.111 ns, WNS >= 0 | -31.2 ps, 26 endpoints (sign-off, extracted) | r07, `b407345` | open |
| Hold, SS and FF | >= 0 | -2.0 ps at FF, -1.5 ps at TT, one scan input | r07, `b407345` | open |
| Slew | Liberty, 320 ps | 36 pins over, worst 390 ps | r07, `b407345` | open |
| Clock slew | 60 ps | 85.7 ps at TT on 21 pins behind the channel 2 clock gate | r07, `b407345` | open |
| Dequeue latency | <= 10 cycles | 7 cycles on the RTL and on the final netlist (`make netlist-latency`) | r07, `b407345` | met |
| Sustained even mix over 256 queues | >= 0.9 commands/cycle | 1.000 on the RTL | `test=workload`, `b407345` | met |
| One command per cycle, any stream | 1 per cycle | 0.572 for a stream to one queue-descriptor bank | `test=bank_stride`, `b407345` | open (DR-14) |
| Utilization | 52% | outline at 52.0%; 52.5% placed, 54.3% final | r07 | open: hold buffers |
| SLVT share | <= 25% | 10.5% placed, 10.3% final | r07 | met |
| Static IR drop | <= 2% per rail | VDD 2.54%, VSS 2.49% at the pins of the group-configuration and link macros (estimate, SRAM power as specified) | r07, `b407345` | open |
| DRC and LVS | no error beyond a stock block's | DRC passes (129 of 645 windows, no rule beyond a stock block's); LVS traces every pin to its net | r07, `b407345` | met |
| Scan | 8 chains, full scan | 8 chains of 1,935 and 1,936 flops, each flushed on the final netlist | r07 | met |
| No control output unknown after reset | four-state simulation | pass on the RTL and the final netlist | r07 | met |
| Bus plan against routed database | every segment meets setup and slew | 17 of 18 segments; scheduler appends -31.2 ps | r07 | open |
| Clock gates | scheduler and group state | 8 channel gates, 32 group gates | `f3c6845` | met |
| Cell estimate | about 50,000 | 100,626 (88,056 without buffers), NUM_WQ = 4 | r07 | off the estimate |
| Macro area | 17,483.6 um2 | 17,483.6 um2 | r07 | met |

## Status

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the bus plan (`doc/bus_plan.rst`),
the model checks (`doc/model_check.rst`, `make model`), the full-size RTL
with all 23 macros, frozen, the self-checking testbench with its reference
model (twelve runs, lines and branches covered at 99%, 28 of 30 mutants
caught), constraints by mode, and the flow from synthesis to GDS and the
hand-off views in the project's own stages. `signoff` passes 24 checks on the routed
block, among them every check of function and logic, DRC, LVS and routing,
and fails or leaves open only those listed below (run r07, SIGNOFF FAIL,
because the ir and clocks misses were listed only after it started). `.ci/run` passes on a clean checkout of `d9055dc` with an
empty home folder in 16 minutes.

Open, each with its figure in `signoff/pending`: setup (-31.2 ps), hold
(-2.0 ps) and slew (36 pins) on the routed block, because the ECO that mends
them could not route its nets within the machine's memory; the static drop
of VDD (2.54%) and VSS (2.49%) at the stacked macros west of the core
logic; the clock slew behind one scheduler clock gate; utilization
after hold repair; the one-bank stream rate (DR-14); the cell count against
the estimate; the three-cycle wait after the last frame of a higher work
queue (DR-05); the late grant of the last never-used slot; a possible
write-buffer stall found by reasoning.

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
| `make handoff` | GDS, netlist, abstract LEF, SPEF, SDC and a Liberty model per corner in `build/flow/handoff/` |
| `make check-floorplan` | outline, floorplan and scan rules on the placed database |
| `make scan-shift` | shift simulation through every chain of a database (`CHECKS_ODB`) |
| `make four-state` | four-state simulation after reset, RTL and netlist |
| `make layout-targets` | SLVT share, utilization and east zone density of a database |
| `make bus-plan` | the bus plan against the routed database |
| `make netlist-latency` | the latency test of the testbench on the final netlist |
| `make picture` | `runs/kauri_qm_placed.png` from the placed database |
| `make model` | the two Murphi models |

A stage is redone when the content of one of its inputs changes. The ECO
repair is off by default (`ECO_REPAIR=1` turns it on), because its detailed
route did not fit in 47 GB.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, SRAM and clock-gate wrappers |
| `tb/` | top-level testbench, stimulus classes, behavioural models of the kit macros (`tb/macros`) |
| `model/` | reference model of the command semantics, Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS settings for synthesis and the project's own Tcl stages |
| `scripts/` | floorplan and scan rule check, scan shift, four-state and netlist latency simulations, layout targets, bus-plan check, layout picture |
| `tests/cases/` | benches of the scan shift and four-state simulations, bad inputs of the bus-plan and layout targets checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, bus plan, model check |
| `runs/` | run table, run records, the layout picture and `signoff.csv` |
