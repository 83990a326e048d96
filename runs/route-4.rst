Escaped names in the hand-off DEF
=================================

Run route-3 failed the sign-off check ``parasitics`` on 33,517 of 85,386 nets, and its hold
misses on scan inputs came from those nets. The layout tool writes flattened names such as
``g_bank[0].u_bank._01032_`` into the DEF with plain brackets. OpenROAD reads them so, extracts
the wires, writes the SPEF with ``g_bank\[0\]\.u_bank\._01032_`` and then reads that back as
``g_bank\[0\].u_bank._01032_``, which matches nothing (``STA-1648``, ``STA-1650``). A DEF that
OpenROAD writes itself keeps such brackets escaped, and a two-cell case confirmed that both
forms of the name then meet.

The hand-off target now writes ``build/layout/final/6_final.def`` through
``flow/escape_def_names.py``. It escapes the brackets of instance and net names and leaves
those of the ports and of macro pins such as ``rd_out[0]``, which are bus bits. A first version
escaped the pin names too, and sign-off stopped at once with ``ODB-0100 ... component-pin
(g_bank\[0\].u_bank.data_array.macro, rd_out\[0\]) is not defined``.

The netlist was synthesized again at the same time, because the RTL had moved on after route-3
(the queue registers are now ``entries`` and the crossbar, bank and miss unit had changed)::

    make synth QUEUE_DEPTH=12
    make -f tools/layout.mk layout-handoff
    signoff run signoff/razgrad_uoc.toml --only parasitics,slack,electrical --out build/signoff/timing -j 3

Sign-off timing on the new layout, in ns::

    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed

.. table:: Worst slack by mode and corner, sign-off timing with extracted parasitics

   ======  ======  ===========  ==========
   Mode    Corner  Setup (ps)   Hold (ps)
   ======  ======  ===========  ==========
   func    SS      +150.3       +26.0
   func    TT      +254.5       +13.3
   func    FF      +305.0       +6.0
   shift   SS      +642.3       +26.0
   shift   TT      +815.9       +13.3
   shift   FF      +907.2       +6.0
   ======  ======  ===========  ==========

.. table:: Before and after

   ==============================  ===========  ===========
   Item                            route-3      route-4
   ==============================  ===========  ===========
   Nets without parasitics         33,517       0
   Worst setup, sign-off           +150 ps      +150 ps
   Worst hold, sign-off            -10.3 ps     +6.0 ps
   Hold misses, FF                 52           0
   Cells                           82,355       83,305
   ==============================  ===========  ===========

In shift mode the setup slack of ``clk`` is far larger than the table shows, because the worst
paths there are the crossings bounded by ``set_max_delay``. Clocks, power, drop and DRC were not
run on this layout.
