Routed ECO for the last electrical misses
=========================================

The whole sign-off run on route-6 passed timing, parasitics, routing, LVS, the grid and drop, and
failed the electrical check on two counts::

    fail slew/func/SS: 9 pins over; worst rebuffer3110/A 0.3472 ns (at most 0.32), rebuffer3188/A 0.3471 ns (at most 0.32)
    fail slew/shift/SS: 9 pins over; worst rebuffer3110/A 0.3472 ns (at most 0.32), rebuffer3188/A 0.3471 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: lkp_flush[3]

Slew on the scan enable tree
----------------------------

All nine pins sit on one net, ``net3079``. It is driven by ``rebuffer3111``, an ``INVx1``, and
fans out over 8.4 x 28.6 um to seven ``INVx4`` and a ``BUFx3`` of the ``scan_en`` buffer tree.
After global placement that inverter was an ``INVx8``. The timing repair after the clock tree
sized it down to ``INVx1``, and no later repair put it back. The flow constrains the functional
mode, where ``scan_en`` is held at 0 by case analysis, so the whole tree is a constant to the
timer. Its slews read 0 ps there, and neither the slew repair at global route nor the area
recovery of the timing repair saw a limit on it. Sign-off checks slew in both modes, and in shift
mode the tree switches.

Lost buffer on lkp_flush[3]
---------------------------

The port buffers are put in at the start of global placement, and the timing-driven placement
then runs its own slew repair and keeps the result. On ``lkp_flush[3]`` that repair rebuffered
the port net and dropped the input buffer, so the port drove a ``BUFx3`` and an ``OR2x2`` right
after global placement. The timing repair that followed remapped that logic, and in route-6 the
port drives ``remap14793`` (``OR2x6``) and ``rebuffer5002`` (``INVx3``) directly. Every other
input still has a buffer or an inverter as its only loads.

Fix
---

A routed ECO stage (``flow/eco.tcl``) now runs after the filler cells and before the finishing
stages. It extracts the routed wires and then:

* puts a ``BUFx4`` back on every switching input whose loads are not all buffers or inverters,
  and marks that buffer and the port net as not to be touched,
* lifts the case analysis on the constant inputs (``scan_en``) and repairs slew and capacitance
  with a 5% margin, then reads the constraints again,
* legalizes, fills the rows again and reroutes only the nets of the changed cells.

Every changed instance is listed in ``reports/.../5_4_eco_changes.rpt``. On this layout there were
two::

    resized rebuffer3111 INVx1_ASAP7_75t_R -> INVx3_ASAP7_75t_SL
    added   eco_input26498 BUFx4_ASAP7_75t_L

The ECO's own extraction read 355 ps at ``rebuffer3110/A`` with the case analysis lifted. Four
nets were routed again with no violation left. The whole stage takes about 30 s.

We also tried handing the extraction of the routed hold repair to the timer (``-for_timing`` in
the hook after detailed routing). That repair then found 23 ends under its 10 ps margin and put in
2,237 hold buffers, 4,463 nets had to be routed again, and the sign-off hold was already positive,
so the change was taken back.

Commands::

    make layout-handoff LAYOUT_WORK=build/layout7
    signoff run signoff/razgrad_uoc.toml -D layout=build/layout7 \
      --only electrical,slack,parasitics,routing,clocks -j 6 --out build/signoff/fix

Result::

    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed

The worst slew at the slow corner is now 293.8 ps, at a scan enable pin of
``g_bank[1].u_bank.owner[20][2][0]``. The clock check had not finished when this record was
written. The layout in ``build/layout`` was then rebuilt with the ECO stage, and its final DEF is
the same file as the one checked here.

.. table:: Before and after, sign-off figures

   ================================  ===========  ===========
   Item                              route-6      route-7
   ================================  ===========  ===========
   Slew over the limit, SS           9 pins       0
   Worst slew, SS                    347.2 ps     293.8 ps
   Inputs without a buffer           1            0
   Setup slack, func SS              +94.2 ps     +94.2 ps
   Setup slack, func FF              +255.5 ps    +255.5 ps
   Hold slack, func SS               +24.1 ps     +24.1 ps
   Hold slack, func FF               +9.1 ps      +9.1 ps
   Hold slack, shift FF              +9.1 ps      +9.1 ps
   Routing violations                0            0
   Cells (no fill, taps or macros)   85,182       85,183
   Movable cell area, flow           12,348 um2   12,348 um2
   ================================  ===========  ===========

What was not run
----------------

DRC, LVS, the grid, drop, gate-level simulation and equivalence were not run on this layout. The
ECO adds one buffer and resizes one inverter, so the equivalence and gate-level checks of the
whole run will see them first. The source of the problem stays in the flow: timing-driven
placement can still drop a port buffer, and the flow still repairs with ``scan_en`` constant, so
the ECO stage does that work on every build.
