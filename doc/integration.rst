===============================
Razgrad-UOC integration notes
===============================

Razgrad-UOC is one flat hard block, ``razgrad_uoc``, placed once in each of
the 64 cores of the server processor. Every copy is identical and has no
per-core strap or setting. These notes cover what the core's top level needs
to place, connect and time it. The ports, protocols and registers are in the
Razgrad-UOC interface specification.

Clocks
======

============  ========  =================  ========================================
Clock         Period    Uncertainty        Relation
                        (setup, hold)
============  ========  =================  ========================================
``clk``       1,176 ps  35 ps, 8 ps        core clock, a quarter of the 3.4 GHz
                                           memory clock
``hclk``      2,500 ps  75 ps, 8 ps        fabric clock, asynchronous to ``clk``
both, shift   10 ns     as above           ``scan_en`` = 1
============  ========  =================  ========================================

The external delay of every port is in the interface specification, section
Ports. Each port is timed to its own clock pin. The paths between the two
clocks are internal and constrained with a maximum delay of one core period,
so the top level needs no exception between ``clk`` and ``hclk`` for this
block. Timing is signed off at SS, 0.63 V, 100 C with 5% OCV, and hold also
at FF.

Resets
======

``rst_n`` (core) and ``hresetn`` (fabric) are active low, asserted
asynchronously and released through a synchronizer inside the block. They
can be asserted and released in any order, and either can be used alone.

* Both clocks must run while either reset is asserted.
* ``rst_n`` must stay low for at least 10 ns so that the fabric side sees it.
* The block's logic leaves reset two clock edges after the reset input rises,
  and ``lkp_ready`` and ``bld_ready`` rise one cycle later. The AHB master
  may start a transfer in the first ``hclk`` cycle after the fabric logic
  leaves reset.

What each reset does alone is in the interface specification, section
Resets.

Pins and floorplan
==================

The block is a 2:1 rectangle, about 316 by 158 um, with the long edges north
and south. Its outline is fixed at RTL freeze and then given in the LEF.

=====  ===============================================================
Edge   Ports
=====  ===============================================================
west   ``lkp_*`` (branch predictor), AHB-Lite, clocks, resets, scan
north  ``bld_*`` (decoders), ``fill_out_*`` in a window at the centre
east   ``ren_*`` (rename), ``lsu_*`` (load-store unit)
south  ``fill_in_*`` in a window at the centre
=====  ===============================================================

The fill bus windows on the south and north edges line up, so the bus runs
straight through the core from the L2 below to the fetch unit above. Signal
routing uses M1 to M7. M8 and M9 are left to power.

Macros
======

====================  =====  ============  =============================
Macro                 Count  Size (um)     Use
====================  =====  ============  =============================
``fakeram7_256x256``  4      33.25 x 84.0  data array of one bank
``fakeram7_64x256``   4      33.25 x 46.8  tag array of one bank
====================  =====  ============  =============================

All eight sit inside the block and need nothing from the top level. For IR
analysis each data macro counts 3 mW and each tag macro 1.5 mW, active every
cycle.

Power
=====

The supply pins are the block's M9 straps, ``VDD`` and ``VSS``, and the top
level connects its own M9 grid to them. Static IR drop inside the block is
held to 3% per rail measured from these pins. The drop of the top-level grid
down to the pins adds to it and must come out of the core's own share of the
supply budget.

Scan
====

Scan is full, with 32 chains stitched by location, each in one clock domain.
``scan_in[31]`` and ``scan_out[31]`` carry the one ``hclk`` chain, and the
other 31 chains are on ``clk``. In shift mode ``scan_en`` is 1, both clocks
run at 10 ns, every scan port has a 4 ns budget, and every clock gate is
forced on. The reset synchronizers are outside the chains and hold the
internal resets inactive while ``scan_en`` is 1, so a shift never resets the
block. ``scan_en`` must be 0 in functional mode.

Hand-off views
==============

``make handoff`` builds the views of the frozen block into
``build/handoff/razgrad_uoc/`` and those of the ECO into
``build/handoff/razgrad_uoc_eco/``. The views are built, never committed.

=========  =========================  ==========================================
View       File                       Contents
=========  =========================  ==========================================
GDS        ``razgrad_uoc.gds``        layout merged with the kit's cells and the
                                      macros
LEF        ``razgrad_uoc.lef``        abstract: outline, pins, obstructions on
                                      M1 to M7, M9 supply pins
Liberty    ``razgrad_uoc_ss.lib``,    timing model at SS for setup and at FF for
           ``razgrad_uoc_ff.lib``     hold
netlist    ``razgrad_uoc.v``          routed netlist with scan chains
SPEF       ``razgrad_uoc.spef``       parasitics of the routed block
SDC        ``razgrad_uoc_func.sdc``,  constraints of each mode
           ``razgrad_uoc_shift.sdc``
=========  =========================  ==========================================

Timing model caveats
--------------------

* The Liberty models describe functional mode only. Shift mode is closed
  inside the block against the 4 ns port budgets.
* The macros' timing comes from the kit's abstract fakeram models, which
  have one characterization. Every figure that rests on them, the block's
  port timing included, is an estimate.
* The models hold the clock insertion delay of the port registers. The early
  branch that feeds the macro clock pins is internal and does not show at the
  ports.
* The crossings between ``clk`` and ``hclk`` are internal and are not in the
  models.
* The views of a build that has not passed sign-off are provisional. The
  README says which builds have passed.
