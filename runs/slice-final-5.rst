Whole sign-off of the slice with M4 edge pins
=============================================

This run judges the slice built by ``slice-route-5``: the RTL frozen at ``b3f1a69`` (unchanged in
the slice since ``slice-final-4``), the west and east pins all on M4 at the wire's width, and the
power feed points of the block's new grid, 144 a net, where the block's M7 stacks land on the
slice's M6 pins. It ran with ``--record`` on commit ``a810ef8``'s configuration.

The verdict was SIGNOFF PASS, with 27 checks passed and none failing.

.. table:: Sign-off figures

   ======================  ==================  ==================
   figure                  slice-final-4       slice-final-5
   ======================  ==================  ==================
   setup slack (SS)        +11.5 ps            +8.8 ps
   hold slack (FF)         +8.1 ps             +5.1 ps
   IR drop, VDD / VSS      0.42% / 0.39%       0.45% / 0.41%
   clock skew              24.6 ps             21.5 ps
   port skew (SS)          16.8 ps             13.6 ps
   coverage, lines         not recorded        94.9%
   coverage, branches      not recorded        96.0%
   mutants, all / control  passed              27 of 30 / 18 of 20
   cell area               3736.9 um2          3733.0 um2
   utilization             61.8%               61.8%
   power                   20.94 mW            21.45 mW
   ======================  ==================  ==================

The slack fell by about 3 ps, because placement started from new pins. The worst setup path is
still a header bit into the west port register, and the worst hold path a scan shift between two
pipeline registers. The IR drop rose although the block now feeds the slice at 144 points
instead of 132. The earlier figure came from feed points of an older block floorplan, and the
points that the block's grid of that time really gave read 0.77% (record ``slice-power-feed``).
The worst point is now a leaf clock buffer near the address table.

The mutants that survived this draw: 5 (``u_decode.message`` stuck at 1 in the test for a
message routed by ID), 10 (the ID table's enable stuck at 1), 20 (the reset of
``free_in_valid_q`` cut), 99 (bit 3 of ``credits_take`` stuck at 0) and 109 (the ID table read
decode of a configuration request stuck at 1).

The drc check ran the deck on 36 of the die's 91 windows. Two more runs of the drc check alone on
the same GDS, with ``--seed 2`` and ``3`` (``slice-drc-seed2`` and ``slice-drc-seed3``, 10 minutes
each at ``-j 3``), passed too, so between 36 and 91 windows were judged. The overlap of the draws is
not reported.

Report excerpt
--------------

The verdict lines of the run, as printed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 16 s
    PASS  grid         7 of 7 items passed, 21 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    6 of 6 items passed, 38 s
    PASS  design       14 of 14 items passed, 43 s
    PASS  lvs          7 of 7 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 116 s
    PASS  parasitics   3 of 3 items passed, 117 s
    PASS  electrical   13 of 13 items passed, 117 s
    PASS  slack        36 of 36 items passed, 118 s
    PASS  corners      11 of 11 items passed, 118 s
    PASS  routing      6 of 6 items passed, 332 s
    PASS  crossings    2 of 2 items passed, 482 s
    PASS  exceptions   3 of 3 items passed, 490 s
    PASS  constrained  19 of 19 items passed, 490 s
    PASS  clocks       10 of 10 items passed, 491 s
    PASS  sdc          20 of 20 items passed, 492 s
    PASS  coverage     3 of 3 items passed, 596 s
    PASS  power        3 of 3 items passed, 658 s
    PASS  macros       11 of 11 items passed, 700 s
    PASS  rtl          7 of 7 items passed, 800 s
    PASS  bench        13 of 13 items passed, 824 s
    PASS  drc          3 of 3 items passed, 1021 s
    PASS  gatesim      20 of 20 items passed, 1022 s
    PASS  ir           2 of 2 items passed, 1033 s
    PASS  mutants      2 of 2 items passed, 1150 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rtr_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
