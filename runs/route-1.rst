First route to GDS
==================

The first pass took the placed netlist (QUEUE_DEPTH 16, the netlist synthesized before the queue
depth moved to 12) through the clock trees, global and detailed routing, filler cells and the GDS
merge, and then ran the timing part of sign-off on the final DEF. It decided the clock tree set-up
and showed that hold needs one more repair after detailed routing.

Commands, from the repository root::

    make -f tools/layout.mk layout-final layout-handoff
    signoff run signoff/razgrad_uoc.toml --only slack,electrical,clocks --out build/signoff/timing -j 8

Clock trees
-----------

The eight SRAM clock pins were taken off ``clk`` before the tree builder ran, and each was hung
after it on a buffer of its own, fed from the tap of the free-running tree that gives the lead
closest to 40 ps. The register tree of ``clk`` came out at 311 to 336 ps of latency with 25 ps of
skew and 15,432 sinks, and ``hclk`` at 62 ps for 66 sinks. The log of the clock tree stage gives
the SRAM leads at both corners::

    SRAM clock lead at slow: 32.9 to 48.2 ps, register mean 315.4 ps
    SRAM clock lead at fast: 21.0 to 32.1 ps, register mean 195.2 ps

The lead shrinks with the cell delays at the fast corner, so the SRAM inputs there still need a
little hold padding. No hold buffer ended up on a macro input after the tree, against 2,120 that
the plan feared.

Global route
------------

With the layer reserves of the routing settings (M2 0.35, M3 0.30, M4 and M5 0.25, M6 0.10, M7
0.15) global routing finished with 22 gcell edges over the reserved capacity and none over the
real capacity. Use by layer::

    M2  17.5%   M3  33.3%   M4  29.6%   M5  18.1%   M6  29.0%   M7  20.0%

M6 carries the read buses over pair 2 and 3 as finding 11 of the design review asks. Detailed
routing ended with no violation after six passes, and the checker found no antenna violation.

Sign-off timing
---------------

Setup passes everywhere with at least 143 ps at SS. Hold fails on scan inputs in both modes::

    fail hold/func/FF: -0.010254 ns (at least 0), g_bank[3].u_bank.x_data[75]$_DFF_P_/QN to
      g_queue[3].u_queue.storage[12].value[26]$_DFF_P_/SI; 61 of 32838 endpoints miss, by 0.2069 ns in all
    fail hold/func/SS: -0.006526 ns (at least 0), u_counters.counters[183]$_SDFF_PP0_/QN to
      g_bank[1].u_bank.x_data[122]$_DFF_P_/SI; 2 of 32838 endpoints miss

The failing paths run from a flop on the free-running tree straight into the scan input of a
flop behind a queue clock gate, whose branch arrives about 36 ps later. Hold had last been
repaired on global routes with a 10 ps margin, and the routed wires took part of that margin
away. The fix is a hold repair on extracted wires right after detailed routing, followed by an
incremental route of the nets that it touched (run route-2). Most of the rest of the miss came
from missing parasitics in sign-off's own timing, which run route-4 found.

Note that sign-off's timing logs report ``STA-1648`` and ``STA-1650`` (instance or net not found
in the SPEF) for many register instances. Those pins then carry no wire parasitics in
sign-off's timing, which makes short scan paths look faster than they are. The flow's own
extraction reads the same names without a warning.

.. table:: Figures

   ==========================  ==========================
   Item                        Value
   ==========================  ==========================
   Cells (no fill or taps)     87,453
   Standard cell area          12,919 um2
   SLVT cells                  2,002 (2.3%)
   Clock buffers               1,000
   Hold buffers                about 8,200
   Setup slack, SS             +143 ps (clk), sign-off
   Hold slack, FF              -10.3 ps, sign-off
   Routing violations          0
   Static drop (flow)          13.6 mV VDD, 15.1 mV VSS
   ==========================  ==========================
