Block laid out again after the equivalence fault (route-window-3)
=================================================================

Sign-off's equivalence check found the routed block of ``route-window-2`` unequal to its synthesized
netlist (record ``top-final-w2``): the loads of bank 0's ``domain_q[661]`` hung on bank 2's
``domain_q[486]``. The slice was not affected and stays as it is (``slice-final-w2``).

Finding the step
----------------

A first guess was the placement's setup repair, which reported rebuilt cones of logic. With
``repair_timing -skip_pin_swap`` at every stage of the block the same 24 registers still differed
(``signoff run --only equiv,slack,electrical``, run ``top-check-w3``), and the ECO stage could no
longer mend a 22 ps miss of the grant loop. So we wrote a netlist after each step of the block's
placement script (a copy of ``flow/top/place.tcl`` with ``write_verilog`` after each step, outside
the project) and followed the gate ``_42319_``, one of the four loads:

==============================================  =====================================
after                                           ``_42319_`` pin B2 driven by
==============================================  =====================================
first global placement and scan stitching       ``_03043_``, bank 0's ``domain_q[661]``
second, timing-driven global placement          ``net9185``
every later step                                ``net9183``, a buffer of ``net4105``
==============================================  =====================================

``net4105`` is the output of ``rebuffer4105``, whose input is ``_03789_``, the output of bank 2's
``domain_q[486]``. So the timing-driven global placement, which buffers nets while it places, left
four loads of one register on a buffer of another. The flow's first global placement was already
not timing driven for a related reason (its scan inputs), and the second one now is not either. The
repair after placement times the design, and the limit on pin swaps was taken back (``8ab8929``).

The new layout
--------------

The block was laid out again from its placement with the flow of ``8ab8929`` (``make gds-top``,
8 min 14 s), on the frozen outline and with the slice of ``route-window-2``.

=====================================  ===============
Figure                                 wivenhoe_rtr
=====================================  ===============
placement, setup WNS (ideal clocks)    0.0
global routes at placement             -30.0 ps
global route overflow at placement     356 edges
ECO stage, SS setup WNS before/after   -4.2 / +7.4 ps
ECO stage, SS hold WNS after           +32.9 ps
ECO stage, FF hold WNS before/after    +13.6 / +13.5 ps
ECO cells added, resized               0, 19
router markers after the ECO           0
TT clock pin slew after the ECO        43.3 ps
=====================================  ===============

==============================================  ==============  ==================
Path (router's timing, ideal clocks)            at placement    after the ECO
==============================================  ==============  ==================
return-lane register to the slice pins          +486.0 ps       +470.0 ps
bank read to the return-lane register           +71.5 ps        +19.7 ps
request to ``tag_req_grant``                    +39.7 ps        +17.2 ps
``tag_req_last`` into the bank                  +50.8 ps        +28.0 ps
==============================================  ==============  ==================

Sign-off's checks of equivalence, slack and electrical rules on this layout passed (run
``top-check-w4``, ``signoff run --only equiv,slack,electrical,clocks``): the routed netlist equals
the synthesized one (6 of 6 items), setup keeps +5.0 ps at SS (``rst_n`` into slice 0) and hold
+12.9 ps at FF, 13 of 13 electrical items and 10 of 10 clock items passed (clock pin slew 42.3 ps at
TT, port registers within 7.3 ps of the mean arrival). The whole sign-off of the block on this layout
is still to be run.
