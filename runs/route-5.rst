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
