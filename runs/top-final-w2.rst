Block sign-off on route-window-2, stopped at the equivalence check (top-final-w2)
=================================================================================

The whole sign-off of the block (``signoff run signoff/wivenhoe_rtr.toml --record -j 4``) was started
on the layout of ``route-window-2`` and stopped by hand after its equivalence check failed, because
every later figure would have judged a netlist that is not the design. Before it stopped, lock,
placement, size, design, structure, grid, lvs and crossings had passed.

::

    FAIL  equiv        5 of 6 items passed, 594 s
            fail registers: 24 of 6451 registers' next states differ from the synthesised netlist:
            u_tag_xbar.g_bank[0].u_bank.booked_hit_q, u_tag_xbar.g_bank[0].u_bank.domain_q[661],
            u_tag_xbar.g_bank[0].u_bank.pending_q, u_tag_xbar.g_bank[0].u_bank.valid_q[220],
            u_tag_xbar.line_hit_q[0] and 19 more

The synthesized netlist itself is equal to the RTL (``make equiv-top``: EQUIVALENT, 19 s). We
followed the fan-in of bank 0's ``pending_q`` through both netlists with a short script (outside the
project, not kept). In the synthesized netlist, the output of bank 0's ``domain_q[661]`` (tag 220,
domain bit 1) drives four gates of the bank's domain lookup. In the routed netlist it drives only the
scan input of the next flop on its chain, and those four gates hang on the output of bank 2's
``domain_q[486]`` instead. Netlists written from each stage's database showed the loads still in
place after the power grid stage (``3_pdn``) and moved after placement (``4_place``). The placement
stage's setup repair reported "Swapped pins on 70 instances" and "Rebuilt 333 cones of logic", and a
wrongly rebuilt cone is the one change of that stage that can move a load to another register. So a
hit of bank 0 on tag 220 could be judged against bank 2's stored domain, and every return lane's hit
follows from such lookups, which is why all 20 ``line_hit_q`` registers appear.

The block's setup repair now runs with ``-skip_pin_swap`` (no pin swaps, no rebuilt cones) at every
stage (``flow/top/place.tcl``, ``cts.tcl``, ``route.tcl``, ``eco.tcl``), and the block is laid out
again from its placement (record ``route-window-3``). The slice's netlist passed the same check in
its own run (``slice-final-w2``), so the slice's flow is unchanged.

Not checked: we did not find which rebuilt cone took the loads, nor whether the release 1.0 block's
repair rebuilt any cone (its whole sign-off passed the equivalence check). No figure of this run
other than the checks named above is reported.
