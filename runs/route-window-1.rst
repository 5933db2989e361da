Release 1.1 layouts (route-window-1)
====================================

Both levels were laid out again with the release 1.1 completion path: the slice uses the bank
entry in its last cycle, and each bank books a completion's read anywhere in a five-edge window.
These layouts are not on the frozen outline. The slice's floorplan stage still sized the outline from
the netlist's area at 52%, and release 1.1's slice is 1.5% larger, so the slice came out at
128.520 x 65.880 um (frozen: 127.818 x 65.340) and the block at 279.936 x 200.880 um (frozen:
278.208 x 199.800). The floorplan picture showed it. The flow now takes the frozen outline, and the
layouts of record ``route-window-2`` replace these. The timing figures below still show how the
band's design choices fared. The slice was built from the RTL of ``4463e36`` (unchanged since), the block from
``b61c63e``, with the flow of ``317b8ae``. We judged each change at placement first and routed only
when the block's placement met timing with its global routes close to met.

Placement of the block
----------------------

The first placement missed badly, and three placements followed, each with the fix that the paths
and the placement showed. Figures are from ``4_place_summary.rpt`` and the router's global route at
the end of placement (ideal clocks, SS).

=======================================  ===========  ==============  ===============  =========
Run, what changed                        placement    global routes   overflow (edges)  area um2
=======================================  ===========  ==============  ===============  =========
top-place-w1, first band, density 0.45   -77.5 ps     -159.8 ps       10,667            42,125
top-place-w2, shorter grant, 0.56        0.0          -106.8 ps       7,816             41,811
top-place-w3, return lane mid-edge, 0.52 -39.9 ps     -77.6 ps        704               41,952
top-place-w4, pending clear              0.0          -18.6 ps        1,121             41,913
=======================================  ===========  ==============  ===============  =========

In w1 the worst path ran from slice 1's ``tag_req_index`` through the sharing compares, the rank and
the count compare to slice 0's ``tag_req_grant`` (30 stages, many of them buffers, because each
request index fed about 84 compares in the four banks). A third of the band's new logic had also been
pushed into the edge strips (the valid bits of banks 2 and 3 at x = 30, the delay lines at x = 259),
because at density 0.45 the band could not hold it. The RTL then compared a request only with its own
slice's due reads and counted every request ahead in its rank (``9dd67f5``), and the density went up.

In w2 the band's horizontal layers overflowed (M6 3,621 edges, M2 2,165, M4 1,884), with the slices'
return lanes at the east end of their north edges: the east slices' lanes lay 135 um from the banks
on average. The return lane moved to the middle of the edge and the density came back to 0.52 (w3).

In w3 the worst path ran from slice 0's ``tag_req_last`` through the joining last completion's clear
into 256 valid bits of bank 2 (-77.6 ps on global routes), the path that the review had flagged
(row W12). Such a clear now waits one edge in a pending register (``b61c63e``), which w4 shows met.

Routing and the ECO stage
-------------------------

``make eco-top`` took the block from w4 through the tree, routing and the ECO stage. The slice was
routed from its own placement with the same flow.

=====================================  ===============  ===============
Figure                                 rtr_slice        wivenhoe_rtr
=====================================  ===============  ===============
ECO stage, SS setup WNS before/after   -3.8 / +7.9 ps   -21.1 / +8.2 ps
ECO stage, SS hold WNS after           +27.9 ps         +34.9 ps
ECO stage, FF hold WNS before/after    +8.1 / +10.4 ps  +2.5 / +15.7 ps
ECO cells added, resized               417, 32          801, 175
router markers after the ECO           0                0
TT clock pin slew after the ECO        not read         49.2 ps
design area after routing              4,885 um2 (62%)  42,153 um2 (76%)
=====================================  ===============  ===============

The return path
---------------

The entry now leaves the band's return-lane register at edge 6 and is registered at the slice's
pins at edge 7. The figures are the router's timing with ideal clocks, at placement on placement
wires and on the ECO database on global routes (scripts outside the flow, not kept).

==============================================  ==============  ==================
Path                                            at placement    after the ECO
==============================================  ==============  ==================
slice: entry register to the east port register +111.1 ps       +120.1 ps
slice: ``tag_rsp_*`` pins to the entry register +213.2 ps       +143.8 ps
block: return-lane register to the slice pins   +467.9 ps       +458.2 ps
block: bank read to the return-lane register    +57.7 ps        +25.7 ps
block: request to ``tag_req_grant``             +36.1 ps        +26.3 ps
block: ``tag_req_last`` into the bank           +50.7 ps        +25.9 ps
==============================================  ==============  ==================

The worst slice path after its ECO stage runs from a domain's proxy bus register through the bus
compare to ``tag_early_valid`` (+7.9 ps), the compare that row W3 added. Sign-off's own figures for
both layouts are in the records of the whole sign-off runs.

Not checked here
----------------

These are the flow's own figures. Sign-off's extraction, corners and checks follow in the whole runs.
Paths that touch the SRAMs and tag banks are estimates, because their views are typical only.
