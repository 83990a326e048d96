Frozen build with the present code, before release 1.1
======================================================

Run route-16 checks that the frozen build still signs off with what changed since release 1.0:
the one SDC with ``CORE_PERIOD``, the don't-use list read by the floorplan stage's repair, the
hand-off parasitics extracted as sign-off extracts them, and the Liberty models written input by
input (design review row 29). It is no release run: the layout was made in the work tree, and
the ECO build was not run again.

::

    make layout-handoff LAYOUT_WORK=build/frozen_check            # at b080792, 8 threads
    make handoff-views HANDOFF_DB=... HANDOFF_DEF=build/frozen_check/final/6_final.def   # at 2c12486
    signoff run signoff/razgrad_uoc.toml -j 14 -D layout=build/frozen_check              # 55 min
    make handoff-check, make checks on the same layout

The synthesized netlist is release 1.0's (sha256 76426241...), and the routed DEF is release
1.0's byte for byte (sha256 dc7932f2...). The views built from it equal the committed
``views/frozen`` files, the rewritten Liberty models included.

Verdict
-------

::

    PASS  lock, rebuilt 4 of 4, placement, size, design, structure, grid, coverage, bench, macros,
          crossings, equiv, parasitics, electrical, slack, corners, mutants, lvs, gatesim, power,
          rtl, routing, ir, drc, exceptions, clocks 16 of 16, constrained, sdc, goals,
          faults 8 of 8, record 16 of 16
    SIGNOFF PASS razgrad_uoc: 31 passed; not applicable: frozen, antenna, levels

Every recorded figure equals release 1.0's: setup +137.7 ps at SS, hold +7.8 ps at FF, static
drop 0.57%, 64.5 mW, 84,438 placed cells, port skew 13.6 ps, 74,786 stock DRC markers in 12
rules at the command's own draw, throughput 5.45.

Project checks
--------------

::

    0 misses (floorplan check, 25 items, with the as-built widths and the routed channel fills)
    XPROP PASS: 567 core and 267 fabric cycles with every control output known
    SCAN PASS: 32 chains shifted over 2880 cycles
    VT PASS: SLVT share 2.35% (limit 35%)
    CLOCKS PASS: every SRAM clock pin within its window, FF 12.8 to 163.6 ps, SS -37.3 to 152.3 ps, TT -5.9 to 159.5 ps
    VIEWS PASS: abstract agrees with the DEF in size, pins and obstructions
    VIEWS PASS: GDS has one top cell within the outline
    VIEWS PASS: models within tolerance          (23.52 ps; worst 6.57 ps, setup of fill_in_data[287] at SS)
    SS: worst setup slack 137.83 ps from the views, 137.68 ps at sign-off, difference +0.15 ps
    FF: worst hold slack 7.77 ps from the views, 7.77 ps at sign-off, difference +0.00 ps
    VIEWS PASS: netlist within tolerance

With the parasitics now extracted as sign-off extracts them, the netlist read-back agrees with
sign-off within 0.15 ps, where release 1.0's views were 3.5 ps off, and the models come within
6.57 ps of flat timing against 22.30 ps in release 1.0.

Not run here: the ECO build and its sign-off run, and the speed grade, which run grade-3 covers.
Release 1.1 runs all three from a clean clone.
