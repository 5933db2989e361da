Hand-off views of the final layouts (block-views-2)
===================================================

``make handoff``, ``make pin-tables`` and ``make check-block-model`` ran in the work tree on the
layouts of ``bd66d4f`` (RTL of ``2702d90``), the ones judged by ``slice-final-6`` and the second
run of ``top-final-3``. All three passed.

The first run of ``make handoff`` on these layouts showed that the SPEF of both levels and the block's LEF and
timing models were still written from the routed database (``6_route.odb``) rather than from the
ECO stage's output, which the final netlists and DEF come from. The models and SPEF then no longer
matched the netlists that the hand-off carries. They are now written from ``6_1_eco.odb``
(``a6b4dfa``), and the views below come from that.

From the logs::

    hand-off check: passed
    wivenhoe_rtr: 3301 delays compared across SS, TT and FF
    wivenhoe_rtr: 1646 signal pins in LEF and Liberty, supplies VDD, VDDA, VSS
    wivenhoe_rtr.gds: top wivenhoe_rtr, rtr_slice drawn, 302 drawn cells, fakeregfile_128x64, thermal_sensor left as empty cells
    setup at SS, ideal boundary: model minus flat slack over 1644 ports, -0.83 to +0.05 ps
    setup at SS, driven boundary: model minus flat slack over 1644 ports, -0.76 to +1.35 ps
    hold at FF, ideal boundary: model minus flat slack over 1644 ports, -0.32 to +0.01 ps
    hold at FF, driven boundary: model minus flat slack over 1644 ports, -0.32 to +0.01 ps
    model check: passed

.. table:: Clock insertion at the port registers, ps (midway between early and late)

   ======  =========  =====  =====  =====  ======  =====
   corner  registers  mean   least  most   slices  band
   ======  =========  =====  =====  =====  ======  =====
   SS      2364       240.9  232.0  245.3  240.8   242.4
   TT      2360       188.8  180.8  193.0  188.9   187.6
   FF      2360       161.7  152.8  165.7  161.8   159.9
   ======  =========  =====  =====  =====  ======  =====

Against ``block-views-1`` the mean insertion fell by 1 to 2 ps, and the band's registers now sit
within 2 ps of the slices' mean instead of 17 ps below it, which was not traced further. The model's differences from
flat timing are the same as before within 0.15 ps, and the hold side is optimistic by at most
0.01 ps on one port.

The comparison covers setup at SS and hold at FF on the flow's extraction. The TT model, hold at
SS, setup at FF and mode ``shift`` were not compared, and sign-off's own parasitics were not used.
