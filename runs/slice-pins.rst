Slice edge pins at the wire's width
===================================

The slice's west and east pins were 0.12 um wide on M4 and 0.16 um on M6, alternating every
0.288 um. M4 and M6 are ``RECTONLY`` layers, so a 24 nm (or 32 nm) block wire that runs end-on
into a wider pin makes a T. The block's router marked every such joint (1,408 markers in
``top-route-2``) and sign-off counted 1,827 Rect Only markers on M4 and 1,747 on M6, with 371
M4.AUX.3, 344 M6.AUX.3 and 328 M6.W.3 from the deck (``top-final-1``). The block cannot land a
via inside a pin either, because the slice's abstract obstructs M1 to M6 over the whole slice.

Cause
-----

A pin that is exactly as wide as the wire and centred on the block's track joins the wire as one
rectangle. The slices are placed from the die origin at both levels, so the upright slices (at
``south_y`` on a 0.192 um grid) have their tracks on the block's. A mirrored slice puts a pin
drawn at height ``p`` at ``north_y + H - p``, where ``H`` is the slice height. With slice tracks
at 0.012 + 0.048k (M4) and 0.016 + 0.064k (M6), its pins meet the block's tracks only if

* ``north_y + H`` is 0.024 modulo 0.048, for M4, and
* ``north_y + H`` is 0.032 modulo 0.064, for M6.

Modulo 0.016 the first gives 0.008 and the second 0, so no ``north_y`` serves both layers. The old
floorplan had ``north_y + H`` = 194.364 um, which is 0.012 modulo 0.048, so even the M4 pins of
slices 2 and 3 had their centres 12 nm off the block's tracks.

Fix
---

Every west and east pin is now on M4, 0.024 x 0.5 um, centred on every sixth M4 track of the
slice (0.288 um, from 7.020 to 58.284 um in the slice's frame). Headers and decisions keep equal
heights. The block floorplan raises the north row to the first place above the band where the
mirrored pins land on the block's M4 tracks. It reads the offset from the slice's LEF and prints
it for each slice::

    u_slice0 R0 at (5.616, 5.376): edge pins 0.000 um above an M4 track
    u_slice2 MX at (5.616, 129.036): edge pins 0.000 um above an M4 track
    channel 11.718 um, band 58.320 um from 70.716 to 129.036

``north_y`` moved from 129.024 to 129.036 um, so the band is now exactly 58.32 um and the north
strip 12 nm thinner. The channel, the strips and the die are unchanged. We did not open the
abstract's obstruction over the pins, because pins at the wire's width are reached end-on with
no via at the slice edge and the slice keeps its full keep-out.

The floorplan check now holds the slice's west and east pins to 0.024 um on M4 tracks. It fails
on the bad floorplan of ``tests/cases`` (350 misfits) and on scratch copies of the placed slice
with one pin widened to 0.12 um or moved 24 nm off its track. The placed check's track test
becomes exact for such pins. On the block it passes, and it fails with slices 2 and 3 moved back
to the old ``north_y`` ("u_slice2 has 356 of 660 signal pins off their layer's tracks").

Results
-------

The slice routes with no marker and no DRT-9952 warning. The block's detailed route went from
3,720 violations after the first pass to none after the seventh.

.. table:: Before (``slice-final-4``, ``top-route-2``, ``top-final-1``) and after

   ======================================  ==================  ==================
   figure                                  before              after
   ======================================  ==================  ==================
   slice route, SS setup / FF hold         +7.6 / +8.7 ps      +5.7 / +5.6 ps
   slice sign-off slack, setup / hold      +11.5 / +8.1 ps     +8.8 / +5.1 ps
   slice router markers                    none                none
   block route, SS setup / FF hold         +23.4 / +3.0 ps     +20.0 / -2.0 ps
   block router markers                    1,408               none
   sign-off routing, Rect Only M4 / M6     1,827 / 1,747       none
   block global route overflow (repaired)  87 edges            119 edges
   block design area                       40,115 um2          40,095 um2
   ======================================  ==================  ==================

The slice's sign-off figures come from ``--only slack`` (36 of 36 items passed) and
``--only electrical`` (13 of 13). The block's routing check failed only because nothing fails
any longer under its two pending Rect Only rows.

The kit's deck, run on metal-only strips 6 um wide around the four slice edge lines of each
block GDS, found 14 M4.AUX.3, 78 M6.AUX.3, 14 M4.S.1 and 325 M6 spacing markers within 0.6 um of
a slice edge before, and none of these after. M4.S.5 and M5.S.5 (minimum parallel run, which the
router's LEF does not hold) stand all over the block, and 98 and 48 of them lie near slice edges
after the change (132 and 47 before).

Block hold
----------

The block misses FF hold by 2.0 ps at its route, from ``scan_in[31]`` through its port buffer to
slice 3's ``scan_in[7]``, where the slice's model asks for 68.5 ps of hold. The global routes
read +9.9 ps at the 15 ps repair margin. The new slice placement moved each input's hold time by
up to 7 ps either way (the largest entry for ``scan_in[0]`` went from 64.8 to 71.5 ps), and the
slices' clock lag at FF rose from 8 and 12 ps to 19 and 12 ps. A scratch route with a 20 ps hold
margin gave +1.3 ps hold and +9.3 ps setup. We left the block's route settings unchanged.

.. table:: Stage times on 8 threads

   ===================  ======  =====================  ======
   slice stage          time    block stage            time
   ===================  ======  =====================  ======
   pins                 2 s     floorplan              2 s
   power grid           3 s     pins                   3 s
   placement            14 s    power grid             3 s
   clock tree           30 s    placement              18 s
   route                23 s    clock tree             39 s
   GDS                  21 s    route                  59 s
   abstract, 3 corners  15 s    GDS and merge          49 s
   ===================  ======  =====================  ======

Not checked: a whole sign-off of either level, sign-off's own DRC run on the block (the deck ran
only on the strips above), LVS, antennas and IR drop. The block was built on this branch's netlist
and power grid, not on the ones changed since.
