Power feed of the slice
=======================

A slice's own IR run is fed only where the block's M7 stacks land on its M6 pins. With the block
grid of the power grid rework (11 stacks a net, 132 points a net) the slice dropped 0.85% on VDD
and 0.40% on VSS, against its share of 0.5%. We ran sign-off's slice IR procedure on the slice's
routed layout with each set of feed points, and rebuilt the block grid on the placed block with
the same loop as in the block's power grid record.

Cause
-----

The worst point was the ID table SRAM (``u_id_route.u_table.u_macro``), 5.9 mV on VDD. Sign-off
draws its current at its centre line, 38.956 um into the slice, on every M4 rail. From there the
current climbs the SRAM's M5 straps to the M6 pins and runs along them to the nearest stacks,
at 31.195 and 41.929 um. Setting one group of layers to almost no resistance showed that the M6
pins carry most of the drop:

.. table:: Slice drop with one group of layers made ideal (132 feed points a net)

   ========================  ==========  ==========  ================
   ideal layers              VDD         VSS         ID table, VDD
   ========================  ==========  ==========  ================
   none                      0.85%       0.40%       5.92 mV
   M1 to M3 and V1 to V3     0.84%       0.40%       5.91 mV
   M4 and V4                 0.45%       0.32%       3.16 mV
   M5 and V5                 0.66%       0.32%       4.64 mV
   M6 and V6                 0.32%       0.28%       1.07 mV
   ========================  ==========  ==========  ================

So a stack closer to the SRAM's centre line helps more than a denser grid inside the slice, and
the slice's layout can stay as it is.

Fix
---

The block grid gets one more VDD and VSS M7 stack in every slice column, in the middle of the bay
that holds the ID table's centre line (36.562 and 37.586 um in the slice's frame). The slices are
placed R0 and MX, so the same x serves all four. The slice now has 12 feed points a net, 144 in
all, and ``signoff/rtr_slice.toml`` holds the new list. The bump points of the block are
unchanged.

.. table:: Slice drop with extra stacks (x of the VDD and VSS stack in the slice's frame)

   ===================================  ==========  ==========
   extra stacks                         VDD         VSS
   ===================================  ==========  ==========
   none                                 0.85%       0.40%
   at the centre line, 38.444, 39.468   0.84%       0.40%
   moved east, 38.700, 39.724           0.34%       0.34%
   middle of the bay, 36.562, 37.586    0.35%       0.34%
   and 47.296, 48.320                   0.34%       0.34%
   half pitch across the whole slice    0.33%       0.32%
   ===================================  ==========  ==========

Note that the pair at the centre line changed nothing, while the same pair 0.26 um east gave
0.34%. The VDD point's square there overlaps a V5 via of an SRAM strap. We did not find out why
the analysis ignored that point, so a new feed point must be checked by the drop it gives, not
only by ``check_sources``. With the final stacks the worst VDD point is the address table
(2.45 mV, the ID table 2.41 mV), and the worst VSS point a clock buffer near the slice's top
(2.36 mV, the address table 2.30 mV).

.. table:: Results

   ==============================  ==========  ==========
   figure                          before      after
   ==============================  ==========  ==========
   slice VDD                       0.85%       0.35%
   slice VSS                       0.40%       0.34%
   block VDD                       0.79%       0.79%
   block VSS                       0.73%       0.73%
   block VDDA                      0.47%       0.47%
   M7 supply tracks, whole block   13.4%       14.4%
   M7 supply tracks, over slices   13.2%       14.3%
   ==============================  ==========  ==========

A track counts as taken where a wire on it would be within spacing of a supply strap. The new
stacks run the full height of the core, so they also cross the band, away from the tag banks.

Congestion at placement
-----------------------

Global routing after placement had overflowed 103 gcell edges (M6 60) with the new grid and
read -53.3 ps, on a path inside tag bank 2. We placed the block again with the final grid and
with the tag banks' grid changed, all on the same floorplan and pins:

.. table:: Global routing after placement, and block IR

   ============================  ===============  ===========  ==========  ==========
   grid                          overflow (M6)    WNS          VDD         VSS
   ============================  ===============  ===========  ==========  ==========
   final                         75 (54)          0 ps         0.79%       0.73%
   bank M7 straps removed        88 (71)          0 ps         1.06%       0.79%
   bank M7 straps every 5.4 um   93 (66)          0 ps         0.83%       0.73%
   bank M5 straps every 2.7 um   72 (51)          0 ps         0.85%       0.73%
   grid before the rework        87 (66)          0 ps         not run     not run
   ============================  ===============  ===========  ==========  ==========

In every row the tightest area lies just above a bank's top corner, in the channel to the slice
row, and reaches 101 to 103% of what detailed routing can fill. The worst path on global routes
is a bank's ``reserved_index_q`` to ``flight_early_hit_q`` path in each row, with 7 to 18 ps to
spare. A first run of the final grid on an earlier floorplan and pins stage read 44 edges (M6 33)
and -32.1 ps. So the overflow and the slack move with the placement's start, and the bank grid
does not cause them. We left the bank grid as it is.

Open
----

* The slice was not routed again: its routed layout is unchanged, and only its feed points moved.
  Its whole sign-off, the block's detailed routing with the new stacks and their DRC are
  unchecked.
* The block's IR figures come from the loop on the placed block, not from a sign-off run.
* The bank channel's overflow is left as it is. It was not traced further than the table above.
