# Kauri-QM frame queue manager

Kauri-QM is the frame queue manager of a 200 Gb/s networking DPU. It keeps
1,024 frame queues of 52-bit frame descriptors as linked lists in a store of
4,096 slots, takes one command per cycle from eight west command ports
(enqueue, dequeue, configuration), schedules eight channels of work queues by
strict priority and weighted round-robin, discards by WRED in 32 congestion
groups, and delivers dequeued descriptors on eight east channel ports. It is
one flat ASAP7 block at 900 MHz with 23 SRAM macros. The block is **not
signed off**: it has been taken through clock tree and global route, and
detailed routing, GDS and the layout sign-off checks are still open.

![Placed layout, run r04](runs/kauri_qm_placed.png)

The placed block above is 429.95 x 146.34 um (die), with the four
queue-descriptor macros in the west half, the sixteen store banks in the east
half, commands on the west edge and results on the east edge.

## Targets and results

The table gives each target of the requirements against the latest measured
figure, with the run and commit that made it. Runs are described in
`runs/runs.rst`. Timing figures are OpenROAD's own estimates at global route,
not sign-off figures, and every figure through an SRAM rests on its
typical-only model.

| Target | Required | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV | 1.111 ns, WNS >= 0 | +3.2 ps at global route | r05, `4bc2e24` | open: not routed, not signed off |
| Hold, SS and FF | >= 0 | +13.3 ps (SS), +8.8 ps (FF) at global route | r05, `4bc2e24` | open: not routed |
| Dequeue latency | <= 10 cycles | 7 cycles on the RTL | `test=latency`, `f3c6845` | met on RTL; netlist run open |
| Sustained even mix over 256 queues | >= 0.9 commands/cycle | 1.000 on the RTL | `test=workload`, `f3c6845` | met on RTL |
| One command per cycle, any stream | 1 per cycle | 0.572 for a stream to one queue-descriptor bank | `test=bank_stride`, `f3c6845` | open (DR-14) |
| Utilization | 52% | 52.5% placed, 54% after hold repair | r04, r05 | open: hold buffers |
| SLVT share | <= 25% | 9.8% placed | r04, `a7c04f0` | met at placement |
| Static IR drop | <= 2% per rail | not run | | open |
| Scan | 8 chains, full scan | 8 chains of 1,935 and 1,936 flops, each flushed in shift simulation | r06, `f3c6845` | met at placement |
| No control output unknown after reset | four-state simulation | pass on the RTL and the placed netlist | r06, `f3c6845` | met at placement |
| Clock gates | scheduler and group state | 8 channel gates, 32 group gates | `f3c6845` | met |
| Cell estimate | about 50,000 | 100,626 (88,056 without buffers), NUM_WQ = 4 | r02, r04 | off the estimate |
| Macro area | 17,483.6 um2 | 17,483.6 um2 | r04 | met |
| Bus plan against routed database | every segment meets setup and slew | not run | | open |

## Status

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the bus plan (`doc/bus_plan.rst`),
the model checks (`doc/model_check.rst`, `make model`), the full-size RTL
with all 23 macros, the self-checking testbench with its reference model
(twelve runs, lines and branches covered at 99%, 28 of 30 mutants caught),
constraints by mode, and the flow through placement with WNS within 5% of
the period, scan chains flushed by the project's own shift simulation and no
control output unknown after reset in its four-state simulation. `.ci/run`
passes on a clean checkout in 16 minutes (run r06).

Open, each with its figure in `signoff/pending`: detailed routing, GDS and
every layout and timing check of `signoff`; the one-bank stream rate (DR-14);
the cell count against the estimate; the three-cycle wait after the last
frame of a higher work queue (DR-05); the bus-plan check against a routed
database and the netlist latency run, which are not written yet. The RTL is
not frozen.

## Tools

The project needs `signoff` (the sign-off command, version 1.6d), OpenROAD
and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
the slang front end, Verilator, Icarus Verilog 13 and Python 3 for the scan
and four-state simulations, KLayout for the picture, and rumur for
`make model` (Debian package `rumur`, not used in CI).

## Use

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs `signoff run signoff/kauri_qm.toml --only lock,design,bench,mutants`,
the flow through global placement with its constraint and floorplan checks
(`make ci-place`), and `signoff run --early` on the placed database. Other
targets:

| Target | Result |
|---|---|
| `make bench` | design and bench checks of `signoff` |
| `make synth`, `make floorplan`, `make place` | flow stages, databases under `build/flow/<stage>/` |
| `make check-floorplan` | floorplan and scan rules on the placed database |
| `make picture` | `runs/kauri_qm_placed.png` from the placed database |
| `make cts`, `make route`, `make final` | clock tree, routing, and the final database, netlist, DEF and GDS |
| `make scan-shift` | shift simulation through every chain of a database (`CHECKS_ODB`) |
| `make four-state` | four-state simulation after reset, RTL and netlist |
| `make model` | the two Murphi models |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, SRAM and clock-gate wrappers |
| `tb/` | top-level testbench, stimulus classes, behavioural models of the kit macros (`tb/macros`) |
| `model/` | reference model of the command semantics, Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS settings for synthesis and the project's own Tcl stages |
| `scripts/` | floorplan and scan rule check, scan shift and four-state simulations, layout picture |
| `tests/cases/` | benches of the scan shift and four-state simulations |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, model check |
| `runs/` | run table, run records and the layout picture |
