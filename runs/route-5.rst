Narrower M8 straps for the DRC deck
===================================

The DRC of route-3 found 434 markers of rule M6.W.2 (no M6 shape may be 640 nm or more across),
one at every M5 strap where it meets an M8 strap::

    fail rule/M6.W.2: 434 of 'Max. vertical width of M6 : 640nm' at (284.98, 46.36) in razgrad_uoc,
      (287.57, 46.36) in razgrad_uoc, (290.16, 46.36) in razgrad_uoc and 431 more; stock blocks have none

The M5 to M8 via stacks of the supply grid pass M6 and leave a pad there as tall as the M8 strap
is wide, which was 0.8 um. The M8 straps are now 0.544 um wide, with pitch and offset unchanged,
and the layout was rebuilt from the supply grid on with the netlist of route-4::

    make -f tools/layout.mk layout-handoff
    signoff run signoff/razgrad_uoc.toml --only drc,lvs,routing,grid --out build/signoff/full -j 5
    signoff run signoff/razgrad_uoc.toml --only parasitics,slack,electrical,clocks --out build/signoff/timing -j 3

The flow's own drop analysis reads 12.5 mV on VDD and 12.4 mV on VSS with the narrower straps,
against 11.0 and 14.0 mV in route-4, so the drop stays near 2% of the supply by the flow's
estimate. Sign-off's drop check could not run, because its workload fails on the netlist.

Sign-off timing passes on this layout, with parasitics on every loaded net::

    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed

.. table:: Worst slack of ``clk`` by mode and corner, sign-off timing

   ======  ======  ===========  ==========
   Mode    Corner  Setup (ps)   Hold (ps)
   ======  ======  ===========  ==========
   func    SS      +158.9       +25.5
   func    TT      +257.8       +15.1
   func    FF      +311.5       +8.8
   shift   SS      +5,460       +25.5
   shift   TT      +5,610       +15.1
   shift   FF      +5,685       +8.8
   ======  ======  ===========  ==========

The grid and LVS checks passed again. When this record was written the DRC had checked 27 of its
windows with no M6.W.2 marker, where route-3 had such markers in 99 of the windows checked. The
DRC, the clock check and the rest of the run had not finished, so the verdict on this layout is
still open.

.. table:: Layout figures

   ==============================  ===========  ===========
   Item                            route-4      route-5
   ==============================  ===========  ===========
   Cells (no fill or taps)         83,305       82,125
   Standard cell area              12,196 um2   12,103 um2
   SLVT cells                      1.9%         1.4%
   Register tree skew, estimate    21.4 ps      11.7 ps
   SRAM lead, slow corner          31 to 39 ps  43 to 48 ps
   SRAM lead, fast corner          16 to 26 ps  24 to 34 ps
   Setup slack, flow               +137 ps      +150 ps
   Hold slack, flow                +10 ps       +10 ps
   Routing violations              0            0
   ==============================  ===========  ===========
