Whole sign-off run of the frozen RTL
====================================

Run route-8 is the layout of the frozen RTL (commit f78e99f, ``QUEUE_DEPTH`` = 16), built from
committed files with the settings of route-6. The routed ECO stage of run route-7 came after it
and is not in this layout::

    make synth SYNTH_DIR=build/synth16
    make layout-handoff SYNTH_DIR=build/synth16 LAYOUT_NETLIST=build/synth16/razgrad_uoc.v LAYOUT_WORK=build/layout16
    signoff run signoff/razgrad_uoc.toml -D synth=build/synth16 -D layout=build/layout16 --record -j 6

The netlist has 69,780 cells, 15,513 of them registers, and 53% utilization gives a die of
336.42 by 168.21 um. The flow took about 8 minutes from the netlist to the GDS.

Results
-------

The run ended in SIGNOFF FAIL after 76 minutes: 26 checks passed, electrical failed and the
control mutants stayed open (12 of 20 caught, as on route-6). Among the passes are lock, design,
size, structure, placement, grid, crossings (with the corrected shift-mode entry), equiv, lvs,
drc (no marker beyond the stock ones), parasitics, slack, clocks, sdc, constrained, exceptions,
corners, macros, coverage, bench, power, rtl, ir, gatesim and routing. Electrical failed::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 21 pins over; worst g_queue[3].u_queue.queued[0]$_SDFF_PP0_/SE 0.3818 ns (at most 0.32),
            g_queue[3].u_queue.storage[13].entry_gate.gate/SE 0.3594 ns (at most 0.32)
          fail slew/shift/SS: the same 21 pins

All 21 pins hang on the scan-enable tree. The flow's constraints hold ``scan_en`` at 0, so every
repair before the routed ECO stage takes the tree for a constant and never sees its slew, which
run route-7 found on route-6 as well. The ECO stage of route-7 repairs the tree with the case
analysis lifted and is now part of ``make layout-handoff``. The input buffer of ``lkp_flush[3]``,
which route-6 lacked, is present in this layout.

The project's own checks on this layout (``make checks``): the four-state run, the scan shift
through all 32 chains (31 of 497 to 498 flops on ``clk``, one of 64 on ``hclk``) and the SLVT
share (2.2%) passed. The SRAM clock lead failed at the slow corner on three of eight pins::

    CLOCKS FAIL: SS: g_bank[0].u_bank.tag_array.macro/clk on clk arrives 51.4 ps ahead of the registers
    CLOCKS FAIL: SS: g_bank[1].u_bank.tag_array.macro/clk on clk arrives 52.4 ps ahead of the registers
    CLOCKS FAIL: SS: g_bank[3].u_bank.data_array.macro/clk on clk arrives 60.0 ps ahead of the registers

The run wrote its main figures to ``runs/signoff.csv``, the baseline of the check ``record``.

.. table:: Worst slack by mode and corner, sign-off timing of route-8

   ======  ======  ===========  ==========
   Mode    Corner  Setup (ps)   Hold (ps)
   ======  ======  ===========  ==========
   func    SS      +113.7       +21.2
   func    TT      +225.5       +13.5
   func    FF      +280.8       +5.8
   shift   SS      +653.7       +21.2
   shift   FF      +915.9       +5.8
   ======  ======  ===========  ==========

.. table:: Before and after

   ==============================  ===========  ===========
   Item                            route-6      route-8
   ==============================  ===========  ===========
   Queue depth                     12           16
   Cells from synthesis            65,555       69,780
   Die                             332.64 x     336.42 x
                                   166.32 um    168.21 um
   Setup slack, worst              +94.2 ps     +113.7 ps
   Hold slack, worst               +9.1 ps      +5.8 ps
   Static drop, worst rail         0.44%        0.54%
   Slew misses at SS               9            21
   Inputs without a buffer         1            0
   Placed cells (with taps)        85,182       89,075
   Standard cell area              12,348 um2   13,050 um2
   Power, workload run             64.8 mW      65.3 mW
   Clock skew, port registers      16.7 ps      10.9 ps
   Clock slew at registers, TT     37.8 ps      31.8 ps
   ==============================  ===========  ===========
