Block clock tree and first routes
=================================

These runs took the placed block through the new clock tree, route and GDS stages. The slice
abstract was rebuilt twice meanwhile (the registered frees, then the SRAM straps), and the last
runs also took in the shared logic's RTL of the working tree. Both stages read SS and FF, repair
setup at SS and hold at FF, and the tree is built of SLVT buffers with ``-max_skew 25`` and
``-max_slew 60``.

The global route's congestion and the changes behind it are in the record of the band's
congestion.

Clock tree
----------

The clock pin's buffer drives a hub at the top of the band over the north channel, and the hub
feeds a spine buffer for each slice column and the root of the band's tree. The tree tool builds
the band's tree alone (5,293 sinks, latency 151 to 161 ps from its root, 10 ps of skew) and the
sensor's gated branch behind it. The banks' clock pins hang on a buffer each after the tree. The
slices are then balanced against the band's mean register clock, using the insertion delay that
their Liberty gives at the pin's slew (141.5 ps at SS). A BUFx4 step of 24 ps left up to 12 ps
of lag, so each step now takes the buffer size that leaves the least:

.. table:: Slice lag (slice register clock less the band's mean), SS

   ===============================  ================  ================
   step                             lag               estimate
   ===============================  ================  ================
   tree built                       +20.5 to +20.7    placement
   band root behind a delay buffer  +0.5 to +0.9      placement
   routed and extracted             +4.4 to +7.8      extracted
   ===============================  ================  ================

Balancing again on the global routes made it worse: the routes put the band's tree 22 ps late,
and once extracted the slices came out 25 ps late instead. Routing the clock trunk on M6 and M7
also moved the extracted lag to +20 ps, so only the reset trunk keeps to those layers.

Reset
-----

With the second abstract the slice asks for 147 ps of reset setup at its pin (125 ps before).
From an input delay of 455 ps this leaves the block about 135 ps from the ``rst_n`` port to the
four slices' pins, which lie beside their clock pins at the band's edges. Buffered by repair,
with the load and slew buffers that the route stage adds over the blocks, the way took 175 to
210 ps::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_slice0 (rising edge-triggered flip-flop clocked by clk)
                                -103.9   slack (VIOLATED)

The reset now has a trunk of its own, built like the clock's from BUFx16f cells and kept from
repair, on M6 and M7. Port to slice pin takes 119 ps, and the worst reset path meets by 7.8 ps.
BUFx24 cells were worse (-55.6 ps), because their input load slows the port's driver and each
stage. Sign-off reads this path 6 ps tighter than the flow's extraction:

.. code-block:: text

    PASS  electrical   13 of 13 items passed, 187 s
    PASS  slack        36 of 36 items passed, 187 s
    figures: period_ns=0.909 setup_slack_ns=0.001521 hold_slack_ns=0.00852

The worst setup ends are the four reset paths (1.5 to 2.5 ps), and the worst hold is at FF
(8.5 ps). A later slice abstract with more reset setup will fail here first.

Results
-------

.. table:: Extracted timing of the routed block

   ======================================  =========  =========  ========  ============
   run                                     SS setup   SS TNS     FF hold   DRC markers
   ======================================  =========  =========  ========  ============
   first route, 0.072/0.096 um edge pins   -24.6 ps   -88 ps     10.9 ps   4,300
   edge pins at the wire's width           -5.7 ps    -5.7 ps    4.3 ps    1,394
   second slice abstract                   -65.5 ps   -237 ps    3.6 ps    1,397
   reset trunk, balance by buffer size     +7.8 ps    0          9.0 ps    1,393
   ======================================  =========  =========  ========  ============

The block is 278.2 x 199.8 um, with 40,209 um2 of cells and macros (74% of the core). Of the 1,393
markers, 1,392 are ``Rect Only`` on M4 and M6 where a block wire meets a slice pin. The slice's
pins are 0.072 um wide on M4 and 0.096 um on M6, widths that the layers' width tables do not
allow, and a 0.024 or 0.032 um wire joined to them is no rectangle. Only the slice's abstract
can cure these. One V5 cut spacing marker sits at bank 3's pins.

Sign-off's crossings check first failed on the sensor's trip entering its synchronizer unlisted,
and passes with the ``[[crossing]]`` entry. Not checked here: the whole sign-off run (the slice's
whole run has not passed yet), in particular ir with the bump sources, routing, drc, lvs and the
clock checks at the ports.
