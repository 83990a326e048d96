# Razgrad-UOC

Razgrad-UOC is the micro-op cache and the per-thread micro-op queues of a four-thread server
core. Each cycle it picks up to two threads, looks their next lines up in four banks of tag and
data SRAMs, and writes the hits into four queues of 12 micro-ops, from which one thread drains up
to six micro-ops a cycle to rename. A build port fills it, the load-store unit can clear one
thread's lines, AHB-Lite reaches configuration and event counters, and the core's 625-bit L2
fill bus passes through in two flop stages. It is one flat ASAP7 block at 850 MHz with eight
SRAM macros, 333.18 by 166.59 um, and ships once in each of the 64 cores of the die.

![Layout of the frozen build](doc/images/razgrad_uoc_layout.png)

**Status: release 1.0, at commit a34c0e7 (tag `v1.0`).** `make signoff SIGNOFF_FLAGS=--release`
from a clean clone of commit a34c0e7, with an empty `HOME` and an empty build folder, gave SIGNOFF
PASS at both levels under the release bars, with every project check passing, and `make handoff
eco-handoff` on the same clone wrote and read back both builds' views (runs route-15 and eco-5,
record `runs/release-1.0.rst`). The RTL is the one frozen at commit 4402a6a with `QUEUE_DEPTH`
12. `signoff/pending` is empty. The weaknesses that no check fails are listed under Closed and
open.

## Targets and results

Two builds are handed over. The frozen build is the layout of the frozen RTL in the installed
kit, and the ECO build is that layout after the late kit update, taken by ECO. The frozen
build's figures come from run route-15 and the ECO build's from run eco-5, the two halves of
release 1.0 (`runs/release-1.0.rst`, one `make signoff --release` at commit a34c0e7), unless a
row names another run. Every figure of those runs equals the recorded baseline of route-13 and
eco-3 in `runs/signoff.csv` (the sign-off command's record check, 16 of 16 at each level). Runs
are listed in `runs/runs.csv`.

| Target | Required | Frozen build | ECO build | Run |
|---|---|---|---|---|
| Core clock `clk`, SS 0.63 V 100 C, 5% OCV | 850 MHz (1.176 ns) | +137.7 ps worst | +137.2 ps worst | route-15, eco-5, sign-off slack |
| Hold, every corner | no negative slack | +7.8 ps (FF) | +12.9 ps (FF) | route-15, eco-5, sign-off slack |
| Fabric clock `hclk` | 400 MHz, asynchronous | met, both modes | met, both modes | route-15, eco-5, sign-off slack |
| Scan shift | 100 MHz, 32 chains | slack met in mode `shift`, 32 chains shift | the same | route-15, eco-5, `make scan-shift` |
| Port budgets and skew at port registers | as the interface specification | met, port skew 13.6 ps | met, 14.4 ps | route-15, eco-5, sign-off sdc and clocks |
| Throughput, four-thread hit workload | at least 5 micro-ops per cycle | 5.45 | 5.45 (same RTL) | route-15, sign-off bench (`+test=workload`) |
| Lookup to queue write | at most 7 cycles | 7, also after a flush or resume | same RTL | route-15, `+test=latency,redirect_rank` |
| SRAM clock lead | inside the window of each corner (specification, SRAM clock lead window) | 42.9 to 51.1 ps SS, 29.2 to 39.3 TT, 21.4 to 33.5 FF; 8.6 ps margin at least | 42.6 to 51.6, 28.7 to 40.1, 20.9 to 34.0; 8.1 ps | route-15, eco-5, `make clock-arrivals` |
| Outline | 2:1, long edges north and south, 53% of the frozen netlist, at most 56,953.2 um2 | 333.18 x 166.59 um, 55,504 um2 | kept | route-15, `make layout-check`, sign-off goals |
| Signal layers | M1 to M7 | M2 to M7 used | M2 to M7 | route-15, eco-5, sign-off routing |
| SLVT share | at most 35% of cells | 2.35% | 2.30% | route-15, eco-5, `make vt-share` |
| Static IR drop | at most 1% per rail inside the block (the block's share of 3%) | 0.57% | 0.58% | route-15, eco-5, sign-off ir |
| Power, workload run | reported | 64.5 mW | 65.4 mW | route-15, eco-5, sign-off power |
| Cells | about 50,000 (ceiling 100,000) | 67,030 from synthesis, 84,438 placed | 86,305 placed | route-15, eco-5, sign-off size and placement |
| Coverage and mutants | 90% of lines and branches, 85% and 70% of mutants | 100% lines and branches, mutants 30 of 30, control 20 of 20 | same RTL | route-15, sign-off coverage and mutants |
| DRC and LVS | no class beyond a stock block's | none beyond the stock rules, LVS clean | the same | route-15, eco-5, sign-off drc and lvs |
| Banned cells of the late kit update | none left | 21,210 placed | 0 (23,078 changed instances listed) | eco-5, `make eco-check` |
| Hand-off views | read back against sign-off | within tolerance (Liberty 22.3 ps of 23.5, netlist 3.5 ps) | within tolerance (21.8 ps, 5.1 ps) | route-15, eco-5, `make handoff`, `make eco-handoff` |

## Queue depth and planned size

`QUEUE_DEPTH` is 12. The plan's size rule takes the legal depth from 12 to 24 whose netlist comes
nearest the planned size, as long as the reference model keeps the four-thread hit workload at
5 micro-ops per cycle or more. Each extra row of four entries costs each queue about 1,000 cells,
so 12 is nearest, and the model gives 5.45 micro-ops per cycle there (5.11 with rename ready on
90% of cycles). An earlier build had gone back to depth 16 because the equivalence proof at 12
gave no verdict. The cause was the queue's pointer states past the last entry, where the RTL read
outside its array. Those states now read zero, and the proof at 12 passes.

Synthesis gives 67,038 cells at depth 12, 14,696 of them registers, against the 50,000 of the
requirements and the plan's corrected 65,600. The difference sits mostly in flops the first
estimate left out: valid, owner and replacement bits kept in flops for a one-cycle invalidate,
the queues' 48 micro-ops of 64 bits each, and the 1,250 flops of the fill bus. The
specification gives the table by unit (section Planned size).

## Closed and open

Closed: design review rows 1 to 26 (`doc/design_review.rst`), each with its test or run, the RTL
freeze at commit 4402a6a, release 1.0 (both builds SIGNOFF PASS under the release bars from a
clean clone, with every project check), and the hand-off views of both builds, committed in
`views/` and read back against sign-off. Nothing is on the pending list. What is still open,
none of it failing a check:

- The Liberty models read back close to their tolerance: 22.3 ps of hold at `bld_uops[23]` at SS
  against 23.5 ps, and their clock-to-output arcs are written without the block's derates.
- The SRAM clock lead windows are derived from one layout's slacks and rest on the fakeram7
  model's single typical view, so they are estimates at SS and FF. The thinnest margin is 8.1 ps
  at FF on the ECO build.
- Design review row 18 is checked at the ports only: a zero-delay simulation can't show a mix of
  payload bits, so the fabric run checks that a write in flight reaches the core (lost CYCLES
  counts, at least 4 against 6 to 10 measured).
- The pipeline Murphi model at the design's sizes never reaches a queue of 12 written micro-ops.
  Only the scaled model does, and neither models the queue pointers.
- The reading of "minimum drive" in the late kit update (specification, ECO readiness) awaits
  the customer's word: the literal weakest-cell reading would ban only the hold buffers.
- Parity errors come from a test hook in the macro models (`+sram_fault`), since no port can
  make one.

## Test command

    make test

It runs the testbench, coverage and mutants through the sign-off command, and the unit tests of
the reference model, of the project's own checks and of the view checks. CI (`.ci/run`) runs it
after synthesis, the flow through placement with its guards, the equivalence check of the placed
netlist against the RTL, the early sign-off groups and the four-state run.

## What the project needs

- The sign-off command `signoff`, which judges every result. Only SIGNOFF PASS is signed off.
- OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator, KLayout and Python 3
  with pytest and KLayout's module.
- The synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` names,
  with their versions and the step that each one runs. Everything specific to them is in `tools/`.
- `rumur` for `make model` (outside CI).

## Make targets

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth`, with cells and registers by unit |
| `make layout-handoff` | routed frozen layout, DEF, GDS and netlist in `build/layout/final` |
| `make handoff` | the frozen build's views in `build/handoff/razgrad_uoc` (GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC of modes `func` and `shift`), each read back against sign-off |
| `make eco-layout` | the ECO of the late kit update on the frozen layout, in `build/eco/final` |
| `make eco-handoff` | the same views of the ECO build in `build/eco/handoff/razgrad_uoc` |
| `make views eco-views` | copies both builds' abstracts and Liberty models into `views/`, which the sign-off command compares with those just built |
| `make signoff` | everything above from a clean checkout, with both sign-off runs and every project check |
| `make checks`, `make eco-checks` | four-state run, scan shift, SLVT share and SRAM clock lead of each build |
| `make layout-check` | the floorplan check |
| `make pin-table` | the pin list of `doc/integration.rst` |
| `make model` | the two Murphi models |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, integration notes, design review |
| `rtl/` | the RTL, one module per file, with the SRAM, clock gate and synchronizer wrappers |
| `tb/` | the self-checking testbench |
| `model/` | the Python reference model, its throughput study and the Murphi models |
| `constraints/` | the SDC of modes `func` and `shift` |
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing, hand-off and view checks |
| `eco/` | the kit update, the routed ECO and the check of its changed instances |
| `views/` | the committed abstracts and Liberty models of both builds |
| `scripts/`, `tests/` | the project's own checks, the record excerpts, and their tests and faults |
| `signoff/` | the two sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names a particular tool |
