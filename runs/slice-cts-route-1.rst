Slice clock tree and first route
================================

This run took the placed slice (RTL with ``tag_req_last``, 19,449 cells from synthesis) through
the new clock tree and route stages. Both stages read the SS and FF libraries into one session,
repair setup at SS and hold at FF with a 10 ps margin, and price clock wires on M5. The tree is
built of SLVT buffers with ``-max_skew 25`` and ``-max_slew 60``.

Clock tree
----------

The first tree missed setup by 44.8 ps at SS. Two things caused it. The stage-0 and skid clock
gates take their enables from ``west_valid`` in the same cycle, while the tree clocks a gate
about 100 ps ahead of its registers (CTS-0927: "clk reaches a clock gate or divider 116.4 ps
before its last register"), so the gate's latch setup of 65 ps at SS had only 48 ps left for the
input buffer and two gates. And the SRAMs, hung on the nearest leaf, loaded a BUFx4 leaf with
their 25 fF clock pins, so that leaf's slew rose to 106 ps and its registers, among them
``tag_req_valid``, were clocked 36 ps after the mean::

    15   36.50  106.42   69.23  223.54 ^ clkbuf_leaf_11_clk/Y (BUFx4_ASAP7_75t_SL)
                106.44    0.95  224.49 ^ tag_req_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)

We made four changes, each judged on the tree with placement estimates.

.. table:: Worst slack behind the tree, placement estimates

   =====================================================  ===========  ==============================  ==========
   tree                                                   SS setup     worst end                       FF hold
   =====================================================  ===========  ==============================  ==========
   SRAMs on the nearest leaf, RVT clock gates             -44.8 ps     ``u_stage0_gate`` enable        10.0 ps
   SRAMs on a buffer of their own, SLVT clock gates       -8.8 ps      ``u_stage0_gate`` enable        10.0 ps
   gates moved beside their enable's driver, tree again   -12.5 ps     ``tag_req_valid`` output        9.9 ps
   scan flops free to be resized by the repair            +3.3 ps      ``u_stage0_gate`` enable        10.0 ps
   =====================================================  ===========  ==============================  ==========

Each SRAM now gets a BUFx12f beside its clock pin, fed from the net above the nearest plain leaf.
The SLVT clock gate's setup is about 27 ps shorter at SS. A gate whose enable misses the margin
behind the tree moves beside the cell that drives its enable, and the tree is built again. The
placement's ``SDF*`` barring had also kept the repair from resizing any scan flop, which left
``tag_req_valid`` 12.5 ps short once the gate paths closed. The repair behind the tree now takes
every scan flop size and flavour. It added 986 hold buffers, most of them on scan paths.

Route
-----

.. table:: Timing through the route stage

   ================================  ==============  ============
   view                              SS setup WNS    FF hold WNS
   ================================  ==============  ============
   global routes, after repair       +5.2 ps         +10.1 ps
   extracted by the flow             +10.3 ps        +8.7 ps
   sign-off, slack check             +12.4 ps        +8.2 ps
   ================================  ==============  ============

Global routing ended with no overflow. The router closed in 6 s on 8 threads, and left only
markers that it counts with the ports taken away (DRT-9952, 356 places where the wire meets a
wide edge pin). Sign-off's own routing check found no violation. A partial sign-off run
(slack, electrical, clocks, routing, then placement, grid, macros, drc and lvs) passed every
check: clock skew 22 ps, port skew 13 ps, clock slew 38 ps at TT. The design area was 4831 um2,
62% of the core.

Not checked in this run: IR drop, power and the logic and bench checks, which came with the
first whole sign-off run (``slice-final-1``).
