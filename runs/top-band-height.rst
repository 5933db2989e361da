Band height of the block
========================

The first block placements used the band height of the floorplan estimate (about 39 um, the
33.6 um tag banks plus a few rows). Global routing then overflowed badly, because the band carries
the decisions of slices 0 and 2 to the east edge and the headers of slices 1 and 3 from the west
edge, on top of the tag crossbars, and the sensor blocks M1 to M5 at its centre.

.. table:: Congestion against band height (placement with the slice as a hard macro)

   ==============  ==================  ===================================  ===================
   band height     WNS at placement    gcell edges over capacity            WNS on global routes
   ==============  ==================  ===================================  ===================
   38.9 um         -114.7 ps           34% of the die, up to 681%           not routed
   48.6 um         0 ps                61,282 edges, 14% of the die         -311.9 ps
   58.3 um         -2.7 ps             18,517 edges (M6 8716, M2 5092)      -90.3 ps
   ==============  ==================  ===================================  ===================

The 38.9 and 48.6 um rows of the scratch runs came from a placeholder netlist of the slice; the
48.6 and 58.3 um rows of the real block are from the committed RTL of this session. We kept
58.3 um. The block is then 275.2 x 197.6 um (1.39 to 1) with 11.5 um channels, and the tag banks
stand in the middle of the band rather than flush with one edge, which spread the crossbar wiring.

Open after this run: the overflow of 18,517 edges is still too high for detailed routing, and the
two worst paths on global routes cross the band (the tag response from bank 2 to slice 0's return
lane, -90.3 ps, and a free from slice 0 into bank 2's valid bits, -86.6 ps). Both are RTL matters:
a register near the bank for frees, and a tag response whose hit is registered beside the bank.
