Release 1.1 layouts on the frozen outline (route-window-2)
==========================================================

The layouts of ``route-window-1`` had grown past the frozen outline, because the slice's floorplan
stage still sized the slice from the netlist's area. From ``70fec06`` on, the flow takes the frozen
slice outline (127.818 x 65.340 um), and the block, which is built around two columns of slices,
comes back to 278.208 x 199.800 um. Both levels were built again from synthesis with
``make final-slice gds-top`` (21 min 13 s), from the RTL of ``b61c63e`` (the slice's RTL of
``4463e36``) and the flow of ``70fec06``.

The slice's cells and macros now fill 52.7% of its core at the floorplan (52% at RTL freeze), and
``make check-floorplan`` allows 2 points either way.

=====================================  ===============  ===============
Figure                                 rtr_slice        wivenhoe_rtr
=====================================  ===============  ===============
die                                    127.818 x        278.208 x
                                       65.340 um        199.800 um
placement, setup WNS (ideal clocks)    0.0              0.0
global routes at placement             -6.6 ps          0.0
global route overflow at placement     2 edges          170 edges
ECO stage, SS setup WNS before/after   +6.9 / +10.1 ps  -7.0 / +8.6 ps
ECO stage, SS hold WNS after           +29.1 ps         +36.6 ps
ECO stage, FF hold WNS before/after    +6.8 / +10.5 ps  +11.8 / +11.8 ps
ECO cells added, resized               407, 34          0, 7
router markers after the ECO           0                0
TT clock pin slew after the ECO        not read         50.3 ps
=====================================  ===============  ===============

The return path and the loops that the review named, in the router's timing with ideal clocks, at
placement on placement wires and on the ECO database on global routes (scripts outside the flow, not
kept):

================================================  ==============  ==================
Path                                              at placement    after the ECO
================================================  ==============  ==================
slice: entry register to the east port register   +95.3 ps        +118.9 ps
slice: ``tag_rsp_*`` pins to the entry register   +210.3 ps       +145.3 ps
block: return-lane register to the slice pins     +468.3 ps       +437.0 ps
block: bank read to the return-lane register      +45.3 ps        +23.6 ps
block: request to ``tag_req_grant``               +47.8 ps        +34.3 ps
block: ``tag_req_last`` into the bank             +63.8 ps        +35.4 ps
================================================  ==============  ==================

The restore logic of cycle 7 sits between the return lane's pins, in the middle of the slice's north
edge, and the east port registers, and keeps 118.9 ps. The block's band fitted in its rows at density
0.52 on the frozen outline with less overflow than on the grown one (170 edges against 1,121).

Not checked here
----------------

These are the flow's own figures. The whole sign-off of both layouts follows in its own records.
Paths that touch the SRAMs and tag banks are estimates, because their views are typical only.
