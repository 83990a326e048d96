First whole sign-off run
========================

Run route-3 is the first layout of the netlist with QUEUE_DEPTH 12 (66,079 cells from synthesis,
14,497 of them registers), built with the settings of route-2 from the floorplan on, and the first
layout that went through the whole sign-off run::

    make synth QUEUE_DEPTH=12
    make -f tools/layout.mk layout-handoff
    signoff run signoff/razgrad_uoc.toml --out build/signoff/full -j 8

The flow took 5.5 minutes from the netlist to the GDS. The register tree of ``clk`` has 14,421
sinks, 325 to 338 ps of latency and 13 ps of skew. The SRAMs lead the register mean by 31.5 to
45.6 ps at the slow corner and by 14.5 to 32.5 ps at the fast one. Global routing left no edge
over the real capacity, and detailed routing ended with no violation.

Results
-------

The layout checks passed: placement, macros, grid, routing (no marker, open or short), LVS and
corners. Setup passes in every mode and corner. These failed:

============  ==================================================================================
Check         Line of the report, and cause
============  ==================================================================================
parasitics    ``33517 of 85386 loaded nets have no or partial parasitics`` at SS, TT and FF. The
              layout tool writes flattened names such as ``g_bank[0].u_bank._01032_`` into the
              DEF with plain brackets, OpenROAD reads them so, and the SPEF that it extracts then
              names them ``g_bank\[0\]\.u_bank\._01032_``, which it reads back as a different
              name (``STA-1648``, ``STA-1650`` in the timing logs). A DEF that OpenROAD writes
              itself escapes those brackets, and a small case read that way pairs every name.
slack         ``hold/func/FF: -0.01028 ns``, 52 of 30,800 ends, all scan inputs, the same in
              mode ``shift``; 7 ends at TT. Short scan paths had no wire parasitics (above),
              which makes them look faster than they are.
equiv, rtl    ``32 of 1264 outputs differ`` (the scan outputs) and most registers' next states
              differ. The scan chains and ``scan_en`` are added by the layout and are not
              declared to sign-off yet. The 720 SRAM inputs that differ from the RTL come from
              an RTL change that landed after this netlist was synthesized.
gatesim       The workload fails at cycle 283 on the synthesized and the final netlist alike
              (``lkp_ready[3] is 0, expected 1``), with the bench of the same later RTL.
structure     33 unread inputs, AHB-Lite ``hburst`` and ``hprot`` among them, are not listed as
              allowed.
crossings     181 crossings have no entry in the sign-off configuration.
coverage      86.4% of branches against 90%, mostly in the AHB-Lite slave.
mutants       22 of 30 mutants caught (85% needed), 10 of 20 in control logic (70% needed).
drc           ``rule/M6.W.2: 434 of 'Max. vertical width of M6 : 640nm'``, at x = 284.98,
              287.57, 290.16 um and on, one every M5 strap. Each M5 to M8 via stack of the
              supply grid leaves an M6 pad as tall as the 0.8 um M8 strap is wide.
============  ==================================================================================

Fixes that followed
-------------------

The hand-off target now passes the final DEF through ``flow/escape_def_names.py``, which escapes
the brackets of every flattened instance and net name and keeps those of the ports, as OpenROAD
writes a DEF. The netlist was synthesized again from the current RTL (run route-4), and the M8
straps of the supply grid were narrowed to 0.544 um (run route-5).

.. table:: Figures of route-3

   ==========================  ==========================
   Item                        Value
   ==========================  ==========================
   Cells (no fill or taps)     82,355
   Standard cell area          12,134 um2
   SLVT cells                  1,066 (1.3%)
   Setup slack, SS, flow       +138 ps
   Hold slack, FF, sign-off    -10.3 ps
   Routing violations          0
   Static drop (flow)          11.9 mV VDD, 11.8 mV VSS
   ==========================  ==========================
