Depth 12: the frozen RTL laid out and judged by groups
=====================================================

Run route-12 is the first layout of the RTL at ``QUEUE_DEPTH`` 12 (commit 99a323f, the RTL that
commit 4402a6a freezes), built in the working tree with the flow of commit 99a323f and judged by
the sign-off command in every group but the testbench's, which ran on its own::

    make synth eq layout-handoff
    signoff run signoff/razgrad_uoc.toml --only logic,layout,decks,timing,goals -j 6 --out build/signoff/work12
    signoff run signoff/razgrad_uoc.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function
    make scan-shift vt-share clock-arrivals CLOCK_SPEF_DIR=build/signoff/work12/parasitics
    python3 scripts/timing_excerpts.py --signoff build/signoff/work12 --layout build/layout --sram-corners SS TT FF ...

The layout reached GDS in about ten minutes at the flow's fixed 8 threads. The ECO of the late
kit update was then run on it (``make eco-layout eco-check``), and the views of both builds were
written from the two layouts and committed in ``views/`` (commit 55c1841). A clean clone of the
release commit rebuilds the same layouts and is recorded as route-13 and eco-3.

Results
-------

Every check of the four groups passed. The goals check failed only because the bench figure
comes from the function group, which was a run of its own::

    SIGNOFF FAIL razgrad_uoc (not signed off): 21 passed; failed: goals; not applicable: frozen, antenna
    error bench_uops_per_cycle: this run measured no figure bench_uops_per_cycle
    SIGNOFF PARTIAL razgrad_uoc (function): lock, design, bench 16 of 16, coverage, mutants passed; bench_uops_per_cycle=5.45
    note: survivor 95 (control): u_ahb_slave.hold_transfer stuck at 0
    SCAN PASS: 32 chains shifted over 2880 cycles
    VT PASS: SLVT share 2.35% (limit 35%)
    CLOCKS PASS: every SRAM clock pin within its window, FF 12.8 to 163.6 ps, SS -37.3 to 152.3 ps, TT -5.9 to 159.5 ps
    ECO CHANGES PASS: 23078 changed instances, all listed; no banned cell left

The equivalence job proved the synthesized netlist equal to the RTL (EQUIVALENT, exit 0), which
it could not do at depth 12 before the queue's pointer states were all defined. The surviving
mutant undoes the fabric reset fix of design review row 18; the bench's fabric run gained a case
for it afterwards.

.. table:: Figures against route-11 (depth 16)

   ==========================  ==============  ==============
   Figure                      route-11        route-12
   ==========================  ==============  ==============
   cells from synthesis        70,962          67,030
   placed cells                92,086          84,438
   standard cell area          13,395 um2      12,372 um2
   die                         337.50 x 168.75 333.18 x 166.59
   setup, SS                   +112.2 ps       +137.7 ps
   hold, FF                    +7.8 ps         +7.8 ps
   static drop, worst rail     0.46%           0.57% (limit 1%)
   power                       66.0 mW         64.5 mW
   port skew                   14.8 ps         13.6 ps
   SLVT share                  1.77%           2.35%
   throughput                  6.0             5.45
   ==========================  ==============  ==============

The drop is now held to the block's 1% share of the 3% (design review row 24). The SRAM clock
leads are 42.9 to 51.1 ps at SS, 29.2 to 39.3 ps at TT and 21.4 to 33.5 ps at FF. The lowest TT
lead, 29.2 ps, would have failed the old 30 to 50 ps window, and lies 35.1 ps inside the window
derived from this layout's SRAM pin slacks (row 25). The thinnest margin is 8.6 ps, at FF.

Paths and congestion
--------------------

From ``scripts/timing_excerpts.py`` on the run's sign-off netlist, constraints and parasitics
(its session read 137.68 and 7.77 ps against the reports' 137.70 and 7.80)::

    register to register   slack 175.74  u_counters.conflict_event -> u_counters.counters[191]/D
    inputs to registers    slack 137.68  bld_valid (884.47 after the edge) -> u_build_buffer.uops[1][123]/D
                                         rebuffer10133 72.95, u_build_buffer OR3x4 65.07, AO32x1 55.90
    registers to outputs   slack 228.95  u_core_reset.second_stage -> lkp_ready[3]
    into the SRAMs         slack 185.27  g_bank[2].u_bank.c_build_uops[115] -> tag_array.macro/wd_in[231]
                                         three FAx1 sum stages of the tag parity tree, 114 to 128 each
    out of the SRAMs       slack 228.96  g_bank[1].u_bank.tag_array.macro -> d_tag_parity_ok/D
                                         rd_out 239.80 (derated model), then the parity tree
    hold at FF             slack 7.77    u_selector.build_grant_uops[189] -> build_grant_uops[99]/SI (scan shift)

    Layer  Usage    Overflow (H / V)
    M2     19.14%   0 / 0
    M3     34.72%   0 / 0
    M4     31.86%   0 / 0
    M5     17.65%   0 / 0
    M6     29.52%   1 / 0
    M7     19.39%   0 / 0
    total  25.55%   1 / 0, 1,156,654 um of global route, detailed routing clean

The setup limit is the build input: ``bld_valid`` arrives 884 ps into the cycle after its 530 ps
budget and the input buffers, and fans out to the build buffer's load enables. The next step
there would be to register ``bld_valid`` before the fan-out, at one cycle of build latency,
which no requirement asks for at this margin. The SRAM paths are bound by the
fakeram7 model's 218 ps clock-to-output and the full-adder parity trees. The worst hold path is
a scan shift path between neighbouring flops of one chain, which the flow repairs against a
10 ps margin. Global routing left one congestion marker, on M6, and detailed routing ended with
no violation.

What was not run here
---------------------

The faults, rebuilt, levels and record checks of the project group, and gatesim, were left to
the whole runs at the release commit. The ECO build's own sign-off run was not made on this
layout in the working tree.
