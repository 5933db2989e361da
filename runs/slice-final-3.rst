Third whole sign-off of the routed slice
========================================

The flow of 01405de stands each SRAM clock buffer beside the nearest VDD strap outside the
SRAM's halo (x 66.37 um for the address table, 28.57 um for the ID table), at the height of the
clock pin. Everything else was as in ``slice-final-2``, on the same RTL.

Every layout and timing check passed, and the verdict was FAIL only on the checks that run the
testbench.

.. table:: Sign-off figures

   ======================  ==================  ==================
   figure                  slice-final-2       slice-final-3
   ======================  ==================  ==================
   setup slack (SS)        +11.3 ps            +11.3 ps
   hold slack (FF)         +7.1 ps             +7.4 ps
   IR drop, VDD            0.64%               0.42%
   IR drop, VSS            under 0.5%          0.39%
   clock skew              -                   24.5 ps
   port skew               -                   16.7 ps
   clock slew (TT)         -                   42.0 ps
   cell area               3739.4 um2          3734.4 um2
   utilisation             -                   61.8%
   power                   20.95 mW            20.95 mW
   ======================  ==================  ==================

The worst IR nodes are now the two SRAMs themselves. Hold at FF has 7.4 ps, which covers the
4 to 6 ps that the slice loses in the block's flat timing with 1.4 ps to spare, so the block's
flat run should be read closely there.

Still failing, on the RTL and the synthesized netlist alike:

- bench ``run/test=backpressure``: "no decision for directed header ..." at cycle 12,235. The
  same run stops coverage and the mutants.
- gatesim, every test on both netlists: ``backpressure`` from every start, and the others from
  seed 2 and all-ones with "sensor trim 3, programmed 0" at cycle 1,051.

The router still left 356 markers that only show with the ports taken away (DRT-9952), at the
slice's 0.072 and 0.096 um edge pins. Sign-off's routing check at the slice does not count them,
but the block's router does, at every wire that meets a slice pin. That led to
``slice-final-4``.
