The late kit update on the depth-12 layout, from a clean clone
=============================================================

Run eco-3 is the second half of route-13's ``make signoff`` (clean clone of commit 90a72ef):
the ECO of the late kit update on the frozen depth-12 layout, its views, the ECO's own sign-off
configuration and the project's checks on the ECO layout. Its routed DEF is identical to the
one that ``make eco-layout`` made from route-12 in the working tree, so the committed views of
``views/eco`` are this build's.

ECO
---

The updated kit bans the same 69 cells as before. On the depth-12 layout the ban hit 21,210
placed instances, none of them sequential, and the repair added 1,868 hold buffers::

    ECO CHANGES PASS: 23078 changed instances, all listed; no banned cell left; fixed cells and 227044 supply shapes as frozen

==========================================  =========
Change                                      Instances
==========================================  =========
``INVx1`` to ``INVx2`` (RVT, SLVT, LVT)     13,973
``BUFx2`` to ``BUFx3`` or ``BUFx4``         7,080
(5,030 of them hold buffers)
``HB`` hold buffers to a ``BUF``            157
hold buffers added by the repair            1,868
==========================================  =========

Sign-off
--------

::

    PASS  lock, rebuilt 4 of 4, placement, size, structure, design, grid, equiv, parasitics,
          electrical, coverage, slack 42 of 42, crossings, corners 14 of 14, frozen 10 of 10, macros,
          lvs, bench 16 of 16, power, ir, routing, gatesim 24 of 24, rtl, mutants, drc, sdc,
          clocks, constrained, exceptions, goals
    ERROR faults       6 of 8 items passed  (the two view faults, as in route-13)
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL razgrad_uoc_eco (not signed off): 30 passed; failed: faults

    VIEWS PASS: abstract agrees with the DEF in size, pins and obstructions
    VIEWS PASS: GDS has one top cell within the outline
    VIEWS PASS: models within tolerance
    VIEWS PASS: netlist within tolerance
    SCAN PASS: 32 chains shifted over 2880 cycles
    VT PASS: SLVT share 2.30% (limit 35%)
    CLOCKS PASS: every SRAM clock pin within its window, FF 12.8 to 163.6 ps, SS -37.3 to 152.3 ps, TT -5.9 to 159.5 ps

The [frozen] table held ports, pins, pin order, outline, logic, clock tree and the M8 and M9
grid against the frozen DEF (10 of 10). As in route-13, every check passed but the two fault
entries of the view checks, which did not work in the command's copy of the project and were
fixed after the run (commits 98435be and bfa3a94).

.. table:: Worst slack by mode and corner, frozen build (route-13) and ECO build (eco-3)

   ======  ======  ==============  ============  =============  ===========
   Mode    Corner  Setup, frozen   Setup, ECO    Hold, frozen   Hold, ECO
   ======  ======  ==============  ============  =============  ===========
   func    SS      +137.7 ps       +137.2 ps     +26.7 ps       +35.0 ps
   func    TT      +263.6 ps       +257.6 ps     +16.1 ps       +21.7 ps
   func    FF      +313.0 ps       +308.6 ps     +7.8 ps        +12.9 ps
   shift   SS      +649.4 ps       +672.8 ps     +26.7 ps       +35.0 ps
   shift   FF      +910.3 ps       +921.7 ps     +7.8 ps        +12.9 ps
   ======  ======  ==============  ============  =============  ===========

==========================  ============  ============
Item                        route-13      eco-3
==========================  ============  ============
Standard cell area          12,372 um2    12,863 um2
Utilization with macros     56.2%         57.1%
Placed cells                84,438        86,305
Wire length                 0.9695 m      0.9726 m
Power, workload run         64.5 mW       65.4 mW
Static drop, worst rail     0.57%         0.58% (limit 1%)
Port skew                   13.6 ps       14.4 ps
Clock slew                  32.3 ps       33.9 ps
Banned instances            21,210        0
==========================  ============  ============

With the 10% rise in wire capacitance and the swaps together, the worst setup at SS moved by
0.5 ps, and hold at FF gained 5.1 ps from the swapped hold buffers and the new ones.
The SRAM clock leads on the ECO layout, with the ECO run's parasitics, are 42.6 to 51.6 ps at
SS, 28.7 to 40.1 ps at TT and 20.9 to 34.0 ps at FF, 8.1 ps above the lower end of the FF window
at the thinnest. The views read back within tolerance: the largest Liberty difference was
+21.8 ps of hold at ``bld_uops[34]`` at SS (tolerance 23.5 ps), and the netlist with its SPEF and
SDC timed 132.11 ps of setup at SS against 137.17 ps at sign-off and 11.97 ps of hold at FF
against 12.86 ps. DRC had 75,362 markers in the rules that stock blocks break too and none
judged.
