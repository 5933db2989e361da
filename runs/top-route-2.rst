Block route on the passed slice
===============================

The block was rebuilt from its floorplan on the abstract of the slice that passed sign-off
(``slice-final-4``), and on the block netlist with the sensor's settling cycles. The slice's LEF
reached the block with its edge pins at 0.12 um on M4 (179 pins) and 0.16 um on M6 (177 pins).

Slice pins
----------

The router still marks every block wire that meets a slice edge pin, with 716 Rect Only markers
on M4 and 692 on M6. All 1,408 sit on the slices' west and east edges. The wider pins did not cure them,
because the cause is not the width table. M4 and M6 are ``RECTONLY`` layers, so every shape,
once merged with the pin it touches, must be a rectangle. A 0.024 um wire that runs into a
0.12 um pin end-on makes a T, whatever the pin's width, unless the two are equally wide. Inside
the slice the router reaches each pin with a via inside the pin, which stays a rectangle. The
block cannot do that, since the slice's abstract obstructs M1 to M6 over the whole slice, pins
included.

We tried a non-default rule that gives the 1,424 nets at these pins the pins' width on M4 and M6.
The detailed router still had 3,657 markers after its fifth iteration, most of them shorts on
M2 and M7 and spacing on M4 and M6, and the run was stopped. The cure lies in the slice. Either its edge
pins are as wide as the block's wire and lie on the block's tracks in both orientations, or its
obstruction leaves M7 access open above the M6 pins and a gap in M5 over the M4 pins.

Tag bank pins
-------------

On the new netlist the single V5 marker of the last route became 15 markers at banks 1 and 3
(cut spacing on V3, V4 and V5, end-of-line spacing and shorts on M4). A bank's pins are 24 nm
squares at its edge, 24 nm short of its M4 supply bars. On the upright banks (1 and 3) they lie
exactly half-way between two M5 tracks, so the router dropped vias at the edge onto the nearest
tracks and joined neighbouring tracks with one-pitch M6 jogs. Two same-net V5 cuts then stood
48 nm apart (net6203 at bank 3 in the last route). Routing the marked nets again left 16 such
markers. The route stage now keeps M3 and M5 out of a 0.3 um strip along each bank's pin edge
while it routes, so that each pin leaves on its own M4 track before it turns, and it removes the
strips before the database is written. No marker is left at any bank.

Timing
------

The first rebuild missed setup by 69 ps at SS. Electrical repair on the global routes had asked for
sharper edges than any limit sets on 6,794 nets into or over the slices, and inserted 13,338
buffers in 11,068 nets. That took setup to -1,284 ps before timing repair took most of the buffers
out again. The route stage no longer repeats electrical repair, and the extracted block has no
slew, load or fanout miss without it. The hold margin on the global routes went from 10 to 15 ps,
because extraction read the port to slice hold paths 7 to 12 ps worse than the global routes.

.. table:: Extracted block after the route stage (flow's own extraction)

   ======================================  =========  ========  ========  =========  ========
   run                                     SS setup   FF hold   markers   area um2   slice lag
   ======================================  =========  ========  ========  =========  ========
   old slice abstract (top-cts-route-1)    +7.8 ps    +9.0 ps   1,393     40,209     +4 to +8
   new abstract, route as before           -69.0 ps   +8.3 ps   1,419     40,698     -14 to -16
   bank strips                             -53.5 ps   -1.4 ps   1,402     40,553     +8 to +12
   bank strips, no electrical repair       +10.0 ps   +1.7 ps   1,407     40,108     +8 to +12
   same, hold margin 15 ps (committed)     +23.4 ps   +3.0 ps   1,408     40,115     +8 to +13
   same, hold margin 20 ps                 +16.7 ps   +2.8 ps   1,406     40,137     +9 to +12
   ======================================  =========  ========  ========  =========  ========

Slice lag is the slices' register clock less the band's mean, at SS. The worst hold path runs
from ``scan_in[27]`` through its port buffer to slice 3, where the slice's late clock and its
63 ps hold time leave 3.0 ps. The global route left 76 gcell edges over the adjusted capacity
before repair and 87 after, with the router's routability check passing.

Still open: the 1,408 slice pin markers, which only a new slice abstract can cure, and the thin
hold at the slices' scan and header inputs.
