First whole sign-off of the routed slice
========================================

``make final-slice`` built the slice from the RTL of c226ff5 (registered frees, cycle-1 last
flag) with the flow of c5a8646: 19,535 cells from synthesis, no overflow on either global route,
and the flow's extracted timing at +13.8 ps setup (SS) and +7.4 ps hold (FF). The whole sign-off
run took 21 minutes on 8 jobs.

Sign-off met setup by 13.7 ps and hold by 8.8 ps, and passed routing, drc, lvs, clocks, sdc,
constrained, equiv and rtl. It failed these checks:

.. table:: Failing checks

   ===================  ===========================================================================
   check                report
   ===================  ===========================================================================
   electrical           slew/func/SS and slew/shift/SS: 19 pins over, worst ``rebuffer3431/A``
                        0.3795 ns (at most 0.32)
   ir                   drop/VDD 0.99% (at most 0.5), 6.96 mV at ``u_id_route.u_table.u_macro``;
                        drop/VSS 0.96%
   bench, coverage,     ``test=backpressure``: "no decision for directed header ..." at cycle
   mutants              12,235, on the RTL
   gatesim              the same test from every start, and every other test from seed 2 and
                        all-ones ("sensor trim 3, programmed 0"), on the synthesized netlist too
   record               no row for ``rtr_slice`` in ``runs/signoff.csv`` yet
   ===================  ===========================================================================

Electrical
----------

The 19 pins are the scan enable's buffer tree: an INVx1 from the placement's repair drives 14
inverters. The SDC holds ``scan_en`` by case analysis in both modes, and under it the flow's
timer leaves that tree out of its slew checks, so no repair saw it. Sign-off checks it anyway.
The electrical repair behind the tree and on the global routes now runs with ``scan_en`` free
and reads the SDC again after it (0fa8dd7).

IR drop
-------

The worst node is the ID table SRAM. Its M4 supply rails were crossed by one core M5 strap of
each net, which carried its 3 mW. The address table, with three straps a net for 5 mW, read
0.57%. The SRAMs now have a macro grid of their own with M5 straps every 1.35 um, joined to
their rails and to the M6 straps, and ending at the SRAM edge so that the rows at the edge of
the halo keep their vias (9f800a8). Sign-off's IR script, run again by hand on the new layout
with this run's power, read 0.42% (VDD) and 0.39% (VSS); at a 2.7 um pitch it read 0.53%.

The denser straps moved the placement (WNS -10.9 ps against 0.0 ps), and the global route then
ended with 3 to 6 gcell edges over capacity at the stock 0.25 adjustment, west of the SRAMs where
the front's multiplexers sit. Since the detailed router had filled such areas at 110% of the
global estimate without a violation, the route stage now holds back 0.25 of M2 and M3 and 0.15
of M4 to M6 (189c72d), and both global routes end clean.

Bench and gatesim
-----------------

These fail on the RTL and the synthesized netlist alike, so no layout change can mend them. They
are listed in ``signoff/pending`` for the RTL and testbench owners.
