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

The picture is the placement of release 1.2's frozen build (run route-21, placed DEF before the
clock tree), drawn by `make placement-picture`. D0 to D3 are the data macros and T0 to T3 the tag
macros, and routing is left out. The routed pictures are kept with the runs, for release 1.2
`runs/route-21.png`, `runs/eco-8.png` and `runs/grade-8.png`.

**Status: release 1.2 at commit 4975f9f (see Releases).** Release 1.2 carries the RTL repairs of
design review rows 37 to 39: a hit's replacement use now lands in compare order with a build's,
the core runs on CONTROL's defaults after a core reset until the fabric side sends its copy again,
and the core reset reaches every register and clock gate enable at a clock edge. `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of commit 4975f9f, with an empty `HOME` and an empty
build folder, gave SIGNOFF PASS at all three levels under the release bars, with every project
check passing, and the same call wrote and read back every build's views (runs route-21, eco-8
and grade-8, record `runs/release-1.2.rst`). All three builds are new layouts of the repaired RTL
in the released outline with the released pins, and their abstracts equal release 1.1's byte for
byte. `signoff/pending` is empty. The weaknesses that no check fails are listed under Closed and
open.

## Releases

| Release | Commit | Record |
|---|---|---|
| 1.0 | a34c0e7 | `runs/release-1.0.rst` |
| 1.1 | e4798aa | `runs/release-1.1.rst` |
| 1.2 | 4975f9f | `runs/release-1.2.rst` |

The tags `v1.0`, `v1.1` and `v1.2` name those commits, but a fresh clone of main does not bring a tag
with it, so a release is found through this table.

## Targets and results

Three builds are handed over. The frozen build is the layout of the repaired RTL in the installed
kit, and the ECO build is that layout after the late kit update, taken by ECO. The speed grade
is a layout of its own of the same RTL at 1,000 MHz under the updated kit. All three keep the
released outline and pins. The figures come from release 1.2 (`runs/release-1.2.rst`, one
`make signoff --release` of all three levels at commit 4975f9f): run route-21 for the frozen
build, eco-8 for the ECO build and grade-8 for the grade, unless a row names another run. Every
recorded figure of the three is within 2% of `runs/signoff.csv` (route-20, eco-7 and grade-7,
the same layouts; the sign-off command's record check, 16 of 16 at each level). Runs are listed
in `runs/runs.csv`.

| Target | Required | Frozen build | ECO build | Speed grade 1000 | Run |
|---|---|---|---|---|---|
| Core clock `clk`, SS 0.63 V 100 C, 5% OCV | 850 MHz (1.176 ns); the grade 1,000 MHz (1.000 ns) | +150.4 ps worst | +135.4 ps worst | +48.9 ps worst | route-21, eco-8, grade-8, sign-off slack |
| Hold, every corner | no negative slack | +7.2 ps (FF) | +11.7 ps (FF) | +7.4 ps (FF) | route-21, eco-8, grade-8, sign-off slack |
| Fabric clock `hclk` | 400 MHz, asynchronous | met, both modes | met, both modes | met, both modes | route-21, eco-8, grade-8, sign-off slack |
| Scan shift | 100 MHz, 32 chains | slack met in mode `shift`, 32 chains shift | the same | the same | route-21, eco-8, grade-8, `make scan-shift`, `make grade-checks` |
| Port budgets and skew at port registers | as the interface specification, in ps for every grade | met, port skew 13.9 ps | met, 14.2 ps | met, 21.9 ps | route-21, eco-8, grade-8, sign-off sdc and clocks |
| Throughput, four-thread hit workload | at least 5 micro-ops per cycle | 5.45 | 5.45 (same RTL) | 5.45 | route-21, grade-8, sign-off bench (`+test=workload`) |
| Lookup to queue write | at most 7 cycles | 7, also after a flush or resume | same RTL | same RTL | route-21, `+test=latency,redirect_rank` |
| SRAM clock lead | inside the window of each corner (specification, SRAM clock lead window; the grade's in section Speed grade 1000) | 42.3 to 48.3 ps SS, 29.6 to 35.4 TT, 22.3 to 29.0 FF; 9.5 ps margin at least | 43.7 to 48.6, 30.8 to 35.9, 23.1 to 29.7; 10.3 ps | 22.9 to 37.0, 17.4 to 25.8, 14.4 to 21.0; 1.3 ps | route-21, eco-8, grade-8, `make clock-arrivals` |
| Outline | 2:1, long edges north and south, 53% of the frozen netlist, at most 55,505.0 um2 | 333.18 x 166.59 um, 55,504 um2, release 1.1's outline and pins | kept | the released outline and pins, compared with the released abstract | route-21, grade-8, `make layout-check`, `make grade-outline`, sign-off goals |
| Signal layers | M1 to M7 | M2 to M7 used | M2 to M7 | M2 to M7 | route-21, eco-8, grade-8, sign-off routing |
| SLVT share | at most 35% of cells | 1.49% | 1.46% | 2.57% | route-21, eco-8, grade-8, `make vt-share` |
| Static IR drop | at most 1% per rail inside the block (the block's share of 3%), at each grade's own macro power | 0.44% | 0.44% | 0.52% | route-21, eco-8, grade-8, sign-off ir |
| Power, workload run | reported | 64.6 mW | 65.4 mW | 76.9 mW | route-21, eco-8, grade-8, sign-off power |
| Cells | about 50,000 (ceiling 100,000) | 65,829 from synthesis, 83,551 placed | 85,457 placed | 64,225 from synthesis, 82,382 placed | route-21, eco-8, grade-8, sign-off size and placement |
| Coverage and mutants | 90% of lines and branches, 85% and 70% of mutants | 100% lines and branches, mutants 30 of 30, control 20 of 20 | same RTL | 100%, 100%, 100% | route-21, grade-8, sign-off coverage and mutants |
| DRC and LVS | no class beyond a stock block's | 74,535 markers in 12 stock rules, none beyond, LVS clean | 75,725 in 12 stock rules, none beyond, LVS clean | 70,887 in 13 stock rules, none beyond, LVS clean | route-21, eco-8, grade-8, sign-off drc and lvs |
| Banned cells of the late kit update | none left | 21,014 placed | 0 (22,920 changed instances listed) | none, synthesized without them | eco-8, grade-8, `make eco-check`, `make grade-checks` |
| Hand-off views | read back against sign-off, models within 2% of the period | models 6.6 ps of 23.52, netlist 0.65 ps | models 7.0 ps of 23.52, netlist 0.74 ps | models 6.8 ps of 20, netlist 2.2 ps | route-21, eco-8, grade-8, views written and read back in `make signoff` |

Release 1.2 built every view from a clean clone, and each abstract and model equals the one
committed in `views/`, byte for byte. The abstracts are also release 1.1's.

The sign-off DRC deck checks a sample of the die's 10 um windows, 116 of 578 in each run, drawn by
a seed, and the DRC counts above are those of that sample. On release 1.1's layouts two further
seeds had widened it to 246 distinct windows of each released build, all stock rules
(`runs/drc-seeds.rst`). Release 1.2's three layouts also passed at seeds 1 and 2, stock rules
only, with 73,453 to 76,629 markers a draw, but their distinct windows were not counted (the
integration notes' section DRC markers gives the rules).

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

Closed: design review rows 1 to 39 (`doc/design_review.rst`), each with its test or run, the RTL
freeze at commit 4402a6a and the repairs of rows 37 to 39, releases 1.0 and 1.1, release 1.2 (all
three builds of the repaired RTL SIGNOFF PASS under the release bars from a clean clone, with
every project check, and every build's views read back), and the hand-off views of all three
builds, committed in `views/`. Nothing is on the pending list. What is still open, none of it
failing a check:

- The grade's SRAM clock leads keep only 1.3 ps inside its FF window, which was derived on
  grade-3's layout. On grade-8's own pin slacks they keep 5.9 ps, and hold into an SRAM at FF is
  +9.4 ps at worst (`runs/release-1.2.rst`, section Figures). Hold at FF is +7.2, +11.7 and +7.4
  ps on the three builds, and a top level that times the block flat can read hold a few ps worse
  than the block alone.
- A build's way choice counts a hit that a kill or the miss unit drops afterwards, as the
  specification's Builds section states. Of the drop cases only the flush has a directed run; a
  hit dropped at X for parity or behind an older miss of its thread, and a build in X counting
  for the next build, are reached by the random and parity runs without a measure of how often.
- `+test=plru_order` runs at `QUEUE_DEPTH` 12 only, since the bench has no build at 24.
  `+test=control_after_reset` starts with a fabric reset, because the bench's own power-up leaves
  both toggles at zero, where that fault does not show.
- Found by reasoning and not mended, because neither is a replacement use: a parity clear lands
  three cycles after its compare, so a rebuild of the same way compared one cycle after the parity
  miss loses its new line (one more miss, no wrong data), and a build's way choice does not see a
  parity clear or another thread's invalidate that lands at the end of its C cycle. The Python
  reference model times both differently from the RTL.
- The reset synchronizer's second flop samples the first one's asynchronous fall, so the reset's
  settling time is the slack of its paths (+231.8 ps at SS on route-21), not a further flop.
- The Liberty models' clock-to-output arcs are written without the block's derates, which the
  top level's own derate covers once (integration notes, Timing model caveats).
- The SRAM clock lead windows are derived from one layout's slacks and rest on the fakeram7
  model's single typical view, so they are estimates at SS and FF.
- Design review row 18 is checked at the ports only: a zero-delay simulation can't show a mix of
  payload bits, so the fabric run checks that a write in flight reaches the core (lost CYCLES
  counts, at least 4).
- The pipeline Murphi model at the design's sizes never reaches a queue of 12 written micro-ops.
  Only the scaled model does, and neither models the queue pointers.
- The reading of "minimum drive" in the late kit update (specification, ECO readiness) awaits
  the customer's word: the literal weakest-cell reading would ban only the hold buffers.
- Parity errors come from a test hook in the macro models (`+sram_fault`), since no port can
  make one.
- DRC is checked on samples of the die, 116 of the 578 windows in each run. Release 1.2's
  layouts passed at seeds 0, 1 and 2, but how many distinct windows those draws covered was not
  counted, so the unchecked part of the die is not known (`runs/drc-seeds.rst`).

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
