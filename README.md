# Razgrad-UOC

Razgrad-UOC is the micro-op cache and the per-thread micro-op queues of a four-thread server
core. Each cycle it picks up to two threads, looks their next lines up in four banks of tag and
data SRAMs, and writes the hits into four queues of 12 micro-ops, from which one thread drains up
to six micro-ops a cycle to rename. A build port fills it, the load-store unit can clear one
thread's lines, AHB-Lite reaches configuration and event counters, and the core's 625-bit L2
fill bus passes through in two flop stages. It is one flat ASAP7 block at 850 MHz with eight
SRAM macros, 333.18 by 166.59 um, and ships once in each of the 64 cores of the die. A second
speed grade of the same RTL runs at 1,000 MHz in the same outline and pins.

![Placement of the frozen build, cells coloured by unit](doc/images/razgrad_uoc_placement.png)

The picture is the placement of release 1.0's frozen build (run route-15, placed DEF before the
clock tree), drawn by `make placement-picture`. D0 to D3 are the data macros and T0 to T3 the tag
macros, and routing is left out. The routed pictures are kept with the runs, for release 1.0
`runs/route-12.png` (the same routed DEF) and `runs/eco-5.png`.

**Status: release 1.1 at commit e4798aa (see Releases).** Release 1.1: `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of commit e4798aa, with an empty `HOME` and an empty
build folder, gave SIGNOFF PASS at all three levels under the release bars, with every project
check passing, and `make handoff eco-handoff grade-handoff` on the same clone wrote and read back
every build's views (runs route-18, eco-6 and grade-5, record `runs/release-1.1.rst`). The frozen
and ECO builds are release 1.0's layouts again, byte for byte, and the speed grade
`razgrad_uoc_1000` runs the same RTL at 1,000 MHz in the released outline and pins. The RTL is the
one frozen at commit 4402a6a with `QUEUE_DEPTH` 12.
`signoff/pending` is empty. The weaknesses that no check fails are listed under Closed and open.

## Releases

| Release | Commit | Record |
|---|---|---|
| 1.0 | a34c0e7 | `runs/release-1.0.rst` |
| 1.1 | e4798aa | `runs/release-1.1.rst` |

The tags `v1.0` and `v1.1` name those commits, but a fresh clone of main does not bring a tag
with it, so a release is found through this table.

## Targets and results

Three builds are handed over. The frozen build is the layout of the frozen RTL in the installed
kit, and the ECO build is that layout after the late kit update, taken by ECO. The speed grade
is a layout of its own of the same RTL at 1,000 MHz under the updated kit, in the released
outline with the released pins. The figures come from release 1.1 (`runs/release-1.1.rst`, one
`make signoff --release` of all three levels at commit e4798aa): run route-18 for the frozen
build, eco-6 for the ECO build and grade-5 for the grade, unless a row names another run. Every
recorded figure of the three equals its baseline in `runs/signoff.csv` (route-13, eco-3 and
grade-3; the sign-off command's record check, 16 of 16 at each level), and the frozen and ECO
builds are release 1.0's layouts (route-15 and eco-5) byte for byte. Runs are listed in `runs/runs.csv`.

| Target | Required | Frozen build | ECO build | Speed grade 1000 | Run |
|---|---|---|---|---|---|
| Core clock `clk`, SS 0.63 V 100 C, 5% OCV | 850 MHz (1.176 ns); the grade 1,000 MHz (1.000 ns) | +137.7 ps worst | +137.2 ps worst | +5.7 ps worst | route-18, eco-6, grade-5, sign-off slack |
| Hold, every corner | no negative slack | +7.8 ps (FF) | +12.9 ps (FF) | +7.9 ps (FF) | route-18, eco-6, grade-5, sign-off slack |
| Fabric clock `hclk` | 400 MHz, asynchronous | met, both modes | met, both modes | met, both modes | route-18, eco-6, grade-5, sign-off slack |
| Scan shift | 100 MHz, 32 chains | slack met in mode `shift`, 32 chains shift | the same | the same | route-18, eco-6, grade-5, `make scan-shift`, `make grade-checks` |
| Port budgets and skew at port registers | as the interface specification, in ps for every grade | met, port skew 13.6 ps | met, 14.4 ps | met, 13.2 ps | route-18, eco-6, grade-5, sign-off sdc and clocks |
| Throughput, four-thread hit workload | at least 5 micro-ops per cycle | 5.45 | 5.45 (same RTL) | 5.45 | route-18, grade-5, sign-off bench (`+test=workload`) |
| Lookup to queue write | at most 7 cycles | 7, also after a flush or resume | same RTL | same RTL | route-18, `+test=latency,redirect_rank` |
| SRAM clock lead | inside the window of each corner (specification, SRAM clock lead window; the grade's in section Speed grade 1000) | 42.9 to 51.1 ps SS, 29.2 to 39.3 TT, 21.4 to 33.5 FF; 8.6 ps margin at least | 42.6 to 51.6, 28.7 to 40.1, 20.9 to 34.0; 8.1 ps | 28.3 to 34.4, 22.0 to 28.8, 18.7 to 26.1; 5.6 ps | route-18, eco-6, grade-5, `make clock-arrivals` |
| Outline | 2:1, long edges north and south, 53% of the frozen netlist, at most 55,505.0 um2 | 333.18 x 166.59 um, 55,504 um2 | kept | the released outline and pins, compared with the released abstract | route-18, grade-5, `make layout-check`, `make grade-outline`, sign-off goals |
| Signal layers | M1 to M7 | M2 to M7 used | M2 to M7 | M2 to M7 | route-18, eco-6, grade-5, sign-off routing |
| SLVT share | at most 35% of cells | 2.35% | 2.30% | 3.56% | route-18, eco-6, grade-5, `make vt-share` |
| Static IR drop | at most 1% per rail inside the block (the block's share of 3%), at each grade's own macro power | 0.57% | 0.58% | 0.62% | route-18, eco-6, grade-5, sign-off ir |
| Power, workload run | reported | 64.5 mW | 65.4 mW | 77.2 mW | route-18, eco-6, grade-5, sign-off power |
| Cells | about 50,000 (ceiling 100,000) | 67,030 from synthesis, 84,438 placed | 86,305 placed | 65,773 from synthesis, 82,707 placed | route-18, eco-6, grade-5, sign-off size and placement |
| Coverage and mutants | 90% of lines and branches, 85% and 70% of mutants | 100% lines and branches, mutants 30 of 30, control 20 of 20 | same RTL | 100%, 100%, 100% | route-18, grade-5, sign-off coverage and mutants |
| DRC and LVS | no class beyond a stock block's | 74,786 markers in 12 stock rules, none beyond, LVS clean | 75,362 in 13 stock rules, none beyond, LVS clean | 73,312 in 14 stock rules, none beyond, LVS clean | route-18, eco-6, grade-5, sign-off drc and lvs |
| Banned cells of the late kit update | none left | 21,210 placed | 0 (23,078 changed instances listed) | none, synthesized without them | eco-6, grade-5, `make eco-check`, `make grade-checks` |
| Hand-off views | read back against sign-off, models within 2% of the period | models 6.6 ps of 23.52, netlist 0.15 ps | models 7.3 ps of 23.52, netlist 0.32 ps | models 3.3 ps of 20, netlist 2.5 ps | route-18, eco-6, grade-5, `make handoff`, `make eco-handoff`, `make grade-handoff` |

The released builds' models in `views/` were written again after release 1.0, from its
databases, with sign-off's way of extracting the parasitics and of timing the inputs (design
review row 29). Release 1.1 built every view again from a clean clone, and each abstract and
model equals the committed one, byte for byte (`runs/release-1.1.rst`, section Views).

The sign-off DRC deck checks a sample of the die's 10 um windows, 116 of 578 in release 1.0,
drawn by a seed, and the DRC counts above are those of that sample. Two further seeds on both
released layouts widened it to 246 distinct windows of each build (43% of the die), with 155,219
distinct markers in the frozen build and 156,697 in the ECO build, all in stock rules
(`runs/drc-seeds.rst`, and the integration notes' section DRC markers for the rules).

## Queue depth and planned size

`QUEUE_DEPTH` is 12. The plan's size rule takes the legal depth from 12 to 24 whose netlist comes
nearest the planned size, as long as the reference model keeps the four-thread hit workload at
5 micro-ops per cycle or more. Each extra row of four entries costs each queue about 1,000 cells,
so 12 is nearest, and the model gives 5.45 micro-ops per cycle there (5.11 with rename ready on
90% of cycles). An earlier build had gone back to depth 16 because the equivalence proof at 12
gave no verdict. The cause was the queue's pointer states past the last entry, where the RTL read
outside its array. Those states now read zero, and the proof at 12 passes.

Synthesis gives 65,837 cells at depth 12, 14,730 of them registers, against the 50,000 of the
requirements and the plan's corrected 65,600. The difference sits mostly in flops the first
estimate left out: valid, owner and replacement bits kept in flops for a one-cycle invalidate,
the queues' 48 micro-ops of 64 bits each, and the 1,250 flops of the fill bus. The
specification gives the table by unit (section Planned size).

## Closed and open

Closed: design review rows 1 to 36 (`doc/design_review.rst`), each with its test or run, the RTL
freeze at commit 4402a6a, release 1.0 (both builds SIGNOFF PASS under the release bars from a
clean clone, with every project check), release 1.1 (all three builds SIGNOFF PASS under the
release bars from a clean clone, with every project check, and every build's views read back),
and the hand-off views of all three builds, committed in `views/`. Nothing is on the pending
list. What is still open, none of it failing a check:

- The speed grade's setup and hold margins are thin: +5.7 ps at SS and +7.9 ps at FF. A top level
  that times the block flat can read hold a few ps worse than the block alone.
- The Liberty models' clock-to-output arcs are written without the block's derates, which the
  top level's own derate covers once (integration notes, Timing model caveats).
- The SRAM clock lead windows are derived from one layout's slacks and rest on the fakeram7
  model's single typical view, so they are estimates at SS and FF. The thinnest margins are 8.1
  ps at FF on the ECO build and 5.6 ps at FF on the grade.
- Design review row 18 is checked at the ports only: a zero-delay simulation can't show a mix of
  payload bits, so the fabric run checks that a write in flight reaches the core (lost CYCLES
  counts, at least 4 against 6 to 10 measured).
- The pipeline Murphi model at the design's sizes never reaches a queue of 12 written micro-ops.
  Only the scaled model does, and neither models the queue pointers.
- The reading of "minimum drive" in the late kit update (specification, ECO readiness) awaits
  the customer's word: the literal weakest-cell reading would ban only the hold buffers.
- Parity errors come from a test hook in the macro models (`+sram_fault`), since no port can
  make one.
- DRC is checked on samples of the die, and 332 of the 578 windows of each released build, most
  of those over the macros, have been checked by no run (`runs/drc-seeds.rst`). The grade passed at
  seeds 0, 1 and 2 (116 windows each, stock rules only), but the distinct windows of its draws
  were not counted.
- In `make grade-handoff` of release 1.1 the flow merged the grade's GDS once more, since its
  merge step goes by file dates; the hand-off GDS is that second merge, of the same size
  (`runs/release-1.1.rst`, section Views).

## Test command

    make test

It runs the testbench, coverage and mutants through the sign-off command, and the unit tests of
the reference model, of the project's own checks and of the view checks. CI (`.ci/run`) runs it
after synthesis, the flow through placement with its guards, the equivalence check of the placed
netlist against the RTL, the early sign-off groups and the four-state run, and beside them the
speed grade's synthesis and the early sign-off groups on its netlist (`make grade-early`).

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
| `make grade-layout` | the speed grade, synthesized at 1,000 ps and laid out under the updated kit, in `build/grade/final` |
| `make grade-handoff` | the same views of the grade in `build/grade/handoff/razgrad_uoc`, and its abstract against the released one |
| `make grade-checks`, `make grade-check` | no banned cell, scan shift, SLVT share and SRAM clock lead of the grade, and the floorplan check on it |
| `make views eco-views grade-views` | copies the builds' abstracts and Liberty models into `views/`, which the sign-off command compares with those just built |
| `make signoff` | everything above from a clean checkout, with the three sign-off runs and every project check |
| `make checks`, `make eco-checks` | four-state run, scan shift, SLVT share and SRAM clock lead of each build |
| `make layout-check` | the floorplan check, with the as-built column widths |
| `make placement-picture` | the placement picture, cells coloured by unit, in `build/layout/placement.png` |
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
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing, hand-off and view checks, and the grade's settings (`flow/grade.mk`) |
| `eco/` | the kit update, the routed ECO and the check of its changed instances |
| `views/` | the committed abstracts and Liberty models of the three builds |
| `scripts/`, `tests/` | the project's own checks, the record excerpts, and their tests and faults |
| `signoff/`, `designs/` | the three sign-off configurations, the locked limits, the pending list and the grade's design file |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names a particular tool |
