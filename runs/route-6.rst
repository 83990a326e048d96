Whole sign-off run at queue depth 12
====================================

Run route-6 is the first layout built end to end from committed files: the depth-12 netlist
(65,555 cells from synthesis), placement at a target density of 0.50 with the sequential cells
held to LVT, and the clock tree, repair and routing of route-5. It went through the whole
sign-off run::

    make synth
    make layout-handoff
    signoff run signoff/razgrad_uoc.toml --record -j 6 --out build/signoff/full

The flow took about 7 minutes from the netlist to the GDS, and the sign-off run 81 minutes on a
machine shared with other jobs.

Results
-------

25 checks passed, among them slack in both modes at every corner, drc (no marker beyond the
stock ones), lvs, routing, power, ir, gatesim, equiv, rtl, coverage, bench and clocks. Two failed
and one stayed open::

    FAIL  crossings    7 of 8 items passed
          fail other/rst_n: u_core_reset.second_stage: matches no crossing that an earlier entry has not taken
    FAIL  electrical   10 of 13 items passed
          fail slew/func/SS: 9 pins over; worst rebuffer3110/A 0.3472 ns (at most 0.32), rebuffer3188/A 0.3471 ns (at most 0.32)
          fail slew/shift/SS: 9 pins over; worst rebuffer3110/A 0.3472 ns (at most 0.32)
          fail port_buffers: 1 ports meet logic with no buffer or pad between: lkp_flush[3]
    OPEN  mutants      1 of 2 items passed
          fail control: 60 % (at least 70), 12 of 20 caught

The crossings entry for shift mode named the core-in-reset flag, which ``scan_en`` holds constant
in that mode, so nothing matched it. The entry now names the two reset ports only. The slew
misses sit on nine repair buffers, and ``lkp_flush[3]`` lost its input buffer to a repair step.
Both are for a scripted repair on the routed database (run route-7). The control mutants that
survive are in the banks' owner and pseudo-LRU updates, which no testbench run yet checks through
the order of replacement.

Right after this run the equivalence check of the depth-12 netlist against the RTL, which CI runs,
gave no verdict in 30 minutes, while the same RTL at depth 16 was proved in about a minute. The
queue depth therefore went back to 16 (run route-8).

.. table:: Figures of route-6, from the sign-off run

   ==============================  ===============
   Item                            Value
   ==============================  ===============
   Die                             332.64 x 166.32 um
   Cells from synthesis            65,555
   Placed cells (with taps)        85,182
   Standard cell area              12,348 um2
   Utilization                     56.3%
   Setup slack, worst              +94.2 ps
   Hold slack, worst               +9.1 ps
   Clock skew at port registers    16.7 ps
   Clock slew at registers, TT     37.8 ps
   Power, workload run             64.8 mW (37.8 mW of it the macros)
   Static drop, worst rail         0.44% (3.1 mV)
   Router violations, DRC markers  0, 0
   ==============================  ===============

The drop is taken with the supply fed over every M9 strap of the block, as a block is fed from
the level above. It does not include the share of the 3% that the core's top level takes.
