Congestion in the band
======================

With the new slice RTL the placed block overflowed 744 gcell edges, nearly all horizontal, over
and between the east tag banks (the worst bins were x 160 to 200 um, y 110 to 130 um). The banks
block M1 to M4 over the middle 33.6 um of the band, so the crossing wires and the logic beside
the banks share M6 there. We tried the placement density, the channel between the inner and
outer banks, outward-facing outer banks and three pin arrangements, each on the placement's own
global route:

.. table:: Global route overflow of the placed block (gcell edges, layer adjustment 0.25)

   ====================================================  ================  ===================
   variant                                               seeds 1, 2, 3     tightest area
   ====================================================  ================  ===================
   density 0.60, 16 um between banks (as committed)      778               113%
   density 0.45, 16 um                                   55                103%
   density 0.45, 24 um between inner and outer banks     29, 61, 80        98 to 105%
   same, outer banks facing outwards                     120, 131, 95      103 to 105%
   same, M4 crossing pins only above and below banks     107, 259, 78      103 to 112%
   same, crossing groups in the band's lower and upper   120 (one seed)    106%
   placer aiming at 85% of routing capacity              85, 126, 85       102 to 105%
   ====================================================  ================  ===================

We kept density 0.45 and 24 um. Behind the clock tree the route leaves 80 to 115 edges over the
adjusted capacity, one track each and nearly all of them M6 over or beside the banks::

    [INFO GRT-9038] Overflow: 95 tracks on 95 gcell edges, 0 edges short of tracks.
    [INFO GRT-9041] The design will route. The tightest area, (77.5, 118.6) (79.8, 120.8) um,
    asks for 103% of what detailed routing fills with ease; 0% of the die asks for over 100%

A lower adjustment on M6 and M7 (0.05 to 0.20) cut the count to 2 to 27 edges, but let the
router heap M6 over the banks to 110 to 123% of what the detailed router fills, over 1.0 to 1.7%
of the die. The route stage therefore keeps 0.25 and goes on only if the router's routability check
passes. The detailed router confirmed it: the markers that it leaves are at the slices' pins, none
in these areas (see the record of the block's clock tree and first routes).

Still open is a global route with no edge over the adjusted capacity. Lower adjustments only
over the banks, where no pin needs room, would be the natural cure, but the region adjustment
cut M6 there far harder than the layer's (3,800 edges over) and was dropped.
