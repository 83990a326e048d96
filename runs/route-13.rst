Depth 12 from a clean clone: every check passes but two fault entries
=====================================================================

Run route-13 is ``make signoff`` from a clean clone of commit 90a72ef, the frozen RTL of commit
4402a6a with the testbench, flow, views and sign-off configurations of that commit, started with
an empty ``HOME`` and an empty build folder::

    git clone <repository> release && cd release
    HOME=<empty folder> make signoff SIGNOFF_FLAGS="--release --record"
    HOME=<empty folder> make signoff SIGNOFF_FLAGS=--record

The first call built everything and then stopped at both sign-off runs, because the command
refuses ``--record`` together with ``--release`` ("CI and releases compare figures with the
record; write it in a run of your own"). The second call, on the same clone and build, found
synthesis, both layouts and their views up to date and ran both sign-off runs and every project
check. This record covers the frozen build, and run eco-3 the ECO build of the same call.

The routed DEF is identical, byte for byte, to route-12's, so the layout picture is
``runs/route-12.png``.

Results
-------

::

    PASS  lock, rebuilt 4 of 4, placement, size, structure, grid, design, equiv, crossings, bench 16 of 16,
          coverage, lvs, parasitics, electrical, slack 42 of 42, corners, macros, power, rtl, routing,
          gatesim 24 of 24, ir, mutants, drc, exceptions, clocks, constrained, sdc, goals
    ERROR faults       6 of 8 items passed
          error fast_model_with_slow_figures: the command fails without the fault: No rule to make target
                '.../6_final.odb', needed by 'build/handoff/razgrad_uoc/razgrad_uoc.v'
          error parasitics_of_a_net_missing: the command prints 'VIEWS FAIL: netlist, parasitics or
                constraints unread' without the fault too
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL razgrad_uoc (not signed off): 29 passed; failed: faults

    VIEWS PASS: abstract agrees with the DEF in size, pins and obstructions
    VIEWS PASS: GDS has one top cell within the outline
    VIEWS PASS: models within tolerance
    VIEWS PASS: netlist within tolerance
    PASS  (floorplan check) outline 333.18 x 166.59 um, local density at most 66% in 10 um bins
    XPROP PASS: 567 core and 267 fabric cycles with every control output known
    SCAN PASS: 32 chains shifted over 2880 cycles
    VT PASS: SLVT share 2.35% (limit 35%)
    CLOCKS PASS: every SRAM clock pin within its window, FF 12.8 to 163.6 ps, SS -37.3 to 152.3 ps, TT -5.9 to 159.5 ps

Every check of the design passed, and the lock check compared the project's copy of the locked
limits with the lock. The frozen build is therefore not signed off only because two of the
project's own fault entries did not work in the command's copy of the project. In the first, the
model check's flat reference had a make prerequisite on the routed database, which the copy
leaves out. In the second, make echoed the recipe line that holds the message the fault looks for,
so the message appeared on a clean copy as well. Both were fixed after the run (commits 98435be
and bfa3a94): the check now makes its flat runs with no prerequisite, and the fault commands run
make silently. The faults check then passed 8 of 8 at both levels on the same layouts in the
working tree (``--only faults``). A whole run with the fix is still to be made, with the
release bars, from a clean clone.

.. table:: Worst slack by mode and corner, sign-off timing of route-13

   ======  ======  ===========  ==========
   Mode    Corner  Setup (ps)   Hold (ps)
   ======  ======  ===========  ==========
   func    SS      +137.7       +26.7
   func    TT      +263.6       +16.1
   func    FF      +313.0       +7.8
   shift   SS      +649.4       +26.7
   shift   FF      +910.3       +7.8
   ======  ======  ===========  ==========

.. table:: Figures against route-11, the last signed-off run at depth 16

   ==========================  ==============  ==============
   Figure                      route-11        route-13
   ==========================  ==============  ==============
   cells from synthesis        70,954          67,030
   placed cells                92,086          84,438
   standard cell area          13,395 um2      12,372 um2
   die                         337.50 x 168.75 333.18 x 166.59
   static drop, worst rail     0.46% (of 3%)   0.57% (of 1%)
   power                       66.0 mW         64.5 mW
   port skew                   14.8 ps         13.6 ps
   clock slew                  32.8 ps         32.3 ps
   throughput                  6.0             5.45
   coverage, mutants           100%, 100%      100%, 100% (control 20 of 20)
   DRC                         stock markers   74,786 stock markers, 0 judged
   ==========================  ==============  ==============

The views were read back against this run's timing. The Liberty models came within 23.5 ps of
flat timing at every port and corner, but only just: the largest differences are +21.7 ps of
setup at ``lkp_addr[78]`` and +22.3 ps of hold at ``bld_uops[23]``, both at SS, and +14.1 and
+15.8 ps at TT. The netlist with its SPEF and SDC timed 134.17 ps of setup at SS against 137.68 ps
at sign-off, and 7.84 ps of hold at FF against 7.77 ps.

Paths and congestion
--------------------

From ``scripts/timing_excerpts.py`` on this run's sign-off netlist, constraints and parasitics.
The paths are those of route-12, figure for figure::

    register to register   slack 175.74  u_counters.conflict_event -> u_counters.counters[191]/D
    inputs to registers    slack 137.68  bld_valid (884.47 after the edge) -> u_build_buffer.uops[1][123]/D
    registers to outputs   slack 228.95  u_core_reset.second_stage -> lkp_ready[3]
    into the SRAMs         slack 185.27  g_bank[2].u_bank.c_build_uops[115] -> tag_array.macro/wd_in[231]
    out of the SRAMs       slack 228.96  g_bank[1].u_bank.tag_array.macro -> d_tag_parity_ok/D
    hold at FF             slack 7.77    u_selector.build_grant_uops[189] -> build_grant_uops[99]/SI

    global route: M2 19.1%, M3 34.7%, M4 31.9%, M5 17.7%, M6 29.5% (1 overflow), M7 19.4%;
    1,156,654 um; detailed routing with no violation

What limits each and what would be tried next is in the record of route-12. The worst hold path
ends at a scan input between neighbouring flops of one chain, which mode ``func`` times as well.
