# Razgrad-UOC

Razgrad-UOC is the micro-op cache and the per-thread micro-op queues of a four-thread server
core. Each cycle it picks up to two threads, looks their next lines up in four banks of tag and
data SRAMs, and writes the hits into four queues of 16 micro-ops, from which one thread drains up
to six micro-ops a cycle to rename. A build port fills it, the load-store unit can clear one
thread's lines, AHB-Lite reaches configuration and event counters, and the core's 625-bit L2
fill bus passes through in two flop stages. It is one flat ASAP7 block at 850 MHz with eight
SRAM macros.

![Layout of run route-8](doc/images/razgrad_uoc_layout.png)

**Status: not signed off.** The RTL is frozen at commit f78e99f. The last whole sign-off run
(route-8, below) ended in SIGNOFF FAIL: 26 checks passed, electrical failed and the control
mutants stayed open. The project's clock arrival check also fails on three SRAM clock pins. What stays open is under Open items and in `signoff/pending`.

## Targets and results

The figures come from the whole sign-off run route-8 (`runs/route-8.rst`) on commit f78e99f
unless the row names another run. Runs are listed in `runs/runs.csv`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock `clk`, SS 0.63 V 100 C, 5% OCV | 850 MHz (1.176 ns) | +113.7 ps worst (func, SS) | route-8, sign-off slack |
| Hold, FF and every corner | no negative slack | +5.8 ps worst (FF) | route-8, sign-off slack |
| Fabric clock `hclk` | 400 MHz, asynchronous | met, both modes | route-8, sign-off slack |
| Scan shift | 100 MHz, 32 chains | slack met in mode `shift`; 32 chains shift | route-8; `make scan-shift` |
| Port budgets and skew at port registers | as the specification | budgets met; port skew 10.9 ps | route-8, sign-off sdc and clocks |
| Throughput, four-thread hit workload | at least 5 micro-ops per cycle | 6.0 | `+test=workload`, sign-off bench |
| Lookup to queue write | at most 7 cycles | 7 | `+test=latency` |
| Outline | 2:1, long edges north and south, 53% | 336.42 x 168.21 um, 53% set, 54.7% placed | `make layout-check` |
| Signal layers | M1 to M7 | M2 to M7 used | route-8, sign-off routing |
| SLVT share | at most 35% of cells | 2.2% | `make vt-share` |
| Static IR drop | at most 3% per rail | 0.54% worst rail (fed over the block's M9 straps) | route-8, sign-off ir |
| Cells | about 50,000 (ceiling 100,000) | 69,780 from synthesis | `make synth` |
| DRC and LVS | no class beyond a stock block's | no marker beyond the stock ones; LVS clean | route-8, sign-off drc and lvs |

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
| `make signoff` | everything above from a clean checkout, the sign-off command and the project's checks |
| `make checks` | four-state run, scan shift, SLVT share, clock arrivals |
| `make model` | the two Murphi models |

## Open items

- Control mutants: 12 of 20 caught against a bar of 14. The survivors sit in the banks' owner
  and pseudo-LRU updates, which the testbench does not reach in every set or check through the
  order of replacement.
- Slew on the scan-enable tree of route-8: 21 pins over 320 ps at SS. The routed ECO stage
  (`flow/eco.tcl`) cleared the same kind of fault on route-6 (run route-7) but came after route-8.
- SRAM clock lead on route-8: three of eight pins lead by 51 to 60 ps at SS, against 30 to 50 ps.
- `make signoff` has not yet been run from a clean checkout; the runs so far were made from the
  working tree.
- The drop figure feeds the supply over every M9 strap of the block. The core's own share of the
  3% is not known here.
- No port can inject a parity error, so the parity path is covered by the RTL's assertions and
  the miss order only.
- The late kit update has not been taken yet.
