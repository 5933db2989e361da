Power grid of the block
=======================

The block's static IR drop on the routed layout was 4.63% on VDD (32.4 mV of 0.7 V) and 3.68% on
VSS, against the top's share of 1.5%. The drop map showed 7 to 13 mV near the block's edges, about
19 mV over the band, 32 mV at the tag banks and 24 to 26 mV at the slices.

Cause
-----

We rebuilt the grid on the placed block in a scratch loop and ran the sign-off analysis on it (same
instance powers, layer resistances and source boxes). The loop gave 4.56% on VDD and 3.63% on VSS for
the old grid, close to sign-off's figures on the routed block. Setting one group of layers to almost
no resistance at a time showed where the 32 mV at bank 0 came from:

.. table:: VDD drop at the worst point with one group of layers made ideal (old grid)

   ==========================  =======  =====  ======
   ideal layers                bank     cells  slice
   ==========================  =======  =====  ======
   none                        31.9 mV  20.7   25.9
   M8, M9 and their vias       14.5     4.0    8.4
   M7 and its vias             28.8     18.7   22.2
   M1 to M6 and their vias     11.6     11.6   11.6
   ==========================  =======  =====  ======

There were three causes. Each bump fed one 1.6 um square on a 1.6 um M9 strap, so most of the
mesh's drop was spreading from that point. Each tag bank drew its 10 mW through only one or two
0.12 um M5 straps that happened to cross it, and then along M6 to M7 straps up to 10 um away. And
sign-off draws a hardened slice's current from each M6 pin at the slice's centre line, which lay
between two stacks, so the current ran up to 8 um along the 0.288 um pins (about 6 mV).

Fix
---

* M8 straps 2 um wide (the layer's largest width) every 6 um for each net, M9 straps 4 um wide every
  10 um, both at the 1 um spacing that wide wires need. A VDD strap of each layer lies over the
  sensor's centre and is cut back 1 um past the sensor, where the VDDA stub takes its place.
* Each bump is taken as a 20 um square pad that feeds every M9 strap of its net lying wholly under
  it, at points one strap width apart (170 points on VDD, 240 on VSS, 5 on VDDA).
* A macro grid over each tag bank: 0.216 um M5 straps every 1.35 um on its M4 rails, the band's M6
  straps across it, and M7 straps every 2.7 um up to M8.
* The M7 stacks keep their pitch (10.734 um, 13 to a slice column) but stand either side of the
  slices' centre line.

.. table:: Sign-off style IR runs (placed block unless noted)

   ==========================  ==========  ==========  =========
   grid                        VDD         VSS         VDDA
   ==========================  ==========  ==========  =========
   old, sign-off (routed)      4.63%       3.68%       0.47%
   old, loop                   4.56%       3.63%       0.47%
   pads, M8 2 um, M9 2.8 um    2.27%       not run     not run
   and the bank grid           1.40%       not run     not run
   final                       0.79%       0.73%       0.47%
   stacks not centred          1.35%       1.49%       not run
   ==========================  ==========  ==========  =========

The two trial rows had M8 straps every 8.4 um and M9 straps 2.8 um wide every 10 um, with a 3.4 um
gap for the VDDA stub, and the last row is the final grid with the stacks at their old place (2 um
inside each slice's west edge). After the fix the worst VDD point is slice 2 (5.5 mV), then the banks (5.1 mV) and the band's cells
(4.2 mV). The worst VSS point is slice 1 (5.1 mV). On the flow's own placement of the new grid the
figures are the same, 0.79% and 0.73%.

Supply wires take 13.4% of the M7 tracks (13.2% before), counting a track as taken where a wire on
it would be within spacing of a supply strap.

Open
----

* The slice's feed points moved to the new stack columns (11 a net, 132 points each) and the slice
  must be run again. Our own run of the slice's sign-off analysis with the new points gave 0.85% on
  VDD and 0.40% on VSS, over the slice's 0.5% on VDD. The hot spot is the ID table SRAM
  (``u_id_route.u_table.u_macro``), whose current is also drawn at its centre line. Note that the
  points that the old grid actually made (10.734 um pitch) gave 0.77% and 0.62%; the 0.42% of the
  slice's last run was for points of an older floorplan (10.601 um pitch).
* Sign-off adds the specified 4 mW to each tag bank's Liberty power (6.05 mW), so the banks are
  analysed at 10.05 mW and the sensor at 2.4 mW. The grid was sized for those figures.
* The routed block was not rebuilt with the new grid, so detailed routing, its DRC and the new vias
  (the cut M8 and M9 ends, the bank grid's V4 to V7 arrays) are unchecked. Global routing at
  placement overflowed 103 gcell edges (40 before, M6 60 against 37) and read -53.3 ps, against
  0 ps before.
* The flow's make targets wanted to rebuild the slice from its floorplan in this build folder, so
  the block's power grid and placement stages were run by their own commands.
