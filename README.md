# Razgrad-UOC

Razgrad-UOC is the micro-op cache and the per-thread micro-op queues of a four-thread server
core. Each cycle it picks up to two threads, looks their next lines up in four banks of tag and
data SRAMs, and writes the hits into four queues of 12 micro-ops, from which one thread drains up
to six micro-ops a cycle to rename. A build port fills it, the load-store unit can clear one
thread's lines, AHB-Lite reaches configuration and event counters, and the core's 625-bit L2
fill bus passes through in two flop stages. It is one flat ASAP7 block at 850 MHz with eight
SRAM macros.

![Layout of run route-11](doc/images/razgrad_uoc_layout.png)

**Status: release 1.0 candidate.** The RTL was frozen again at commit 4402a6a with
`QUEUE_DEPTH` 12 (design review rows 16 to 26). Its layout, run route-12 in the working tree,
passes every check of the sign-off command's logic, layout, decks and timing groups and the
testbench group. The release run, `make signoff` with the release bars from a clean clone of
the release commit, followed by `make handoff eco-handoff`, is recorded as route-13 (frozen
build) and eco-3 (ECO build). The table below still gives the depth-16 figures of route-11
until that record lands.

## Targets and results

The figures come from the whole sign-off run route-11 (`runs/route-11.rst`) unless the row
names another run. Runs are listed in `runs/runs.csv`, and route-11's figures are the record
baseline in `runs/signoff.csv`. The layout is flat, so there is no hierarchy for flat timing to
judge.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock `clk`, SS 0.63 V 100 C, 5% OCV | 850 MHz (1.176 ns) | +112.2 ps worst (func, SS) | route-11, sign-off slack |
| Hold, FF and every corner | no negative slack | +7.8 ps worst (FF) | route-11, sign-off slack |
| Fabric clock `hclk` | 400 MHz, asynchronous | met, both modes | route-11, sign-off slack |
| Scan shift | 100 MHz, 32 chains | slack met in mode `shift`; 32 chains shift | route-11; `make scan-shift` |
| Port budgets and skew at port registers | as the specification | budgets met; port skew 14.8 ps | route-11, sign-off sdc and clocks |
| Throughput, four-thread hit workload | at least 5 micro-ops per cycle | 6.0 | `+test=workload`, sign-off bench |
| Lookup to queue write | at most 7 cycles | 7, also after a flush or resume | `+test=latency,redirect_rank` |
| SRAM clock lead | 30 to 50 ps ahead of the registers | 30.8 to 47.4 ps at SS and TT, 22.8 to 28.7 ps at FF (15 to 50) | route-11, `make clock-arrivals` |
| Outline | 2:1, long edges north and south, 53% | 337.50 x 168.75 um, 53% set | `make layout-check` |
| Signal layers | M1 to M7 | M2 to M7 used | route-11, sign-off routing |
| SLVT share | at most 35% of cells | 1.8% | route-11, `make vt-share` |
| Static IR drop | at most 3% per rail | 0.46% worst rail (fed over the block's M9 straps) | route-11, sign-off ir |
| Cells | about 50,000 (ceiling 100,000) | 70,962 from synthesis | `make synth` |
| Coverage and mutants | 90% of lines and branches | 100% lines, 100% branches, mutants 100% | route-11, sign-off coverage and mutants |
| DRC and LVS | no class beyond a stock block's | no marker beyond the stock ones; LVS clean | route-11, sign-off drc and lvs |

## Test command

    make test

It runs the testbench, coverage and mutants through the sign-off command, and the unit tests of
the reference model and of the project's own checks. CI (`.ci/run`) runs it after synthesis,
the flow through placement with its guards, the equivalence check of the placed netlist
against the RTL, the early sign-off groups and the four-state run.

## What the project needs

- The sign-off command `signoff`, which judges every result; only SIGNOFF PASS is signed off.
- OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator, KLayout and Python 3
  with pytest.
- The synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` names,
  with their versions and the step that each one runs. Everything specific to them is in `tools/`.
- `rumur` for `make model` (outside CI).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, integration notes, design review |
| `rtl/` | the RTL, one module per file, with the SRAM, clock gate and synchronizer wrappers |
| `tb/` | the self-checking testbench |
| `model/` | the Python reference model, its throughput study and the Murphi models |
| `constraints/` | the SDC of modes `func` and `shift` |
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing and hand-off scripts |
| `scripts/`, `tests/` | the project's own checks and their tests |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names a particular tool |

## Make targets

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth` |
| `make layout-handoff` | routed layout, DEF, GDS and netlist in `build/layout/final` |
| `make handoff` | hand-off views in `build/handoff/razgrad_uoc` (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make signoff` | everything above from a clean checkout, the sign-off command and the project's checks, for the frozen and the ECO build |
| `make checks` | four-state run, scan shift, SLVT share, clock arrivals |
| `make eco-layout` | the ECO of the late kit update on the frozen layout, in `build/eco/final` |
| `make eco-handoff` | hand-off views of the ECO build in `build/eco/handoff/razgrad_uoc` |
| `make model` | the two Murphi models |

## Open items

- The ECO build under the updated kit (run eco-2): setup +104.3 ps at SS, hold +11.4 ps at FF,
  no banned instance left, 25,471 changed instances listed in `build/eco/final/eco_changes.tsv`.
  The `make signoff` that now runs both levels in one go has not yet been run from a clean
  checkout; eco-2 ran its steps by hand on route-11's layout.
- The drop figure feeds the supply over every M9 strap of the block. The core's own share of the
  3% is not known here.
- Parity errors are made by a test hook in the macro models (`+sram_fault`), since no port can
  make one. A line whose tag carries the marker can never be repaired by a rebuild, so that run
  redirects its thread with a flush instead.
- The thinnest SRAM clock lead margin is 0.8 ps on route-11 and 0.6 ps on eco-2 (bank 1 tag
  macro at TT), so a later change of the tree can put a pin outside its window again.
