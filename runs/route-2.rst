Hold repair on the routed database
==================================

Run route-1 left 61 scan inputs short of hold at the fast corner in sign-off. Hold had been
repaired last on global routes, and the routed wires differ from that estimate.

A hook after detailed routing (``flow/post_detail_route.tcl``) now extracts the routed wires,
repairs hold at both corners to the same 10 ps margin, legalizes, removes the wires of every net
whose cells were added or moved, and routes those nets again. The same netlist and settings as
route-1 were used otherwise, from the stored global route::

    make -f tools/layout.mk layout-final

The repair found 19 ends under the margin, added 48 hold buffers and resized 14 cells, and 96
nets were routed again with no violation left::

    [INFO RSZ-0046] Found 19 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 48 hold buffers.
    Routed hold repair: 96 nets to route again
    worst slack min 10.05
    worst slack max 123.30

The whole route stage took 45 s. Sign-off was not run on this layout, because the netlist with
QUEUE_DEPTH 12 arrived right after it (run route-3).

.. table:: Before and after, the flow's figures on extracted wires

   ==========================  ===========  ===========
   Item                        route-1      route-2
   ==========================  ===========  ===========
   Ends under the hold margin  19           0
   Worst hold, both corners    not read     +10.05 ps
   Worst setup                 +149 ps      +123 ps
   Cells                       87,453       87,501
   Routing violations          0            0
   ==========================  ===========  ===========
