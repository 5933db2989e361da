First whole sign-off of the block
=================================

This is the first whole sign-off run of ``wivenhoe_rtr``, on the route of ``top-route-2`` and
the slice of ``slice-final-4``. It ran twice on the same layout, once to read it and once with
``--record`` after the open items had been listed, so that ``runs/signoff.csv`` holds the
block's figures.

Verdict
-------

The first run ended SIGNOFF FAIL, with 24 checks passed and routing, ir, drc, goals and record
failing. Mutants stood open. With every failing item listed in ``signoff/pending``, the
recording run ended SIGNOFF OPEN with the same figures but for the mutants. The levels check
passed on the slice's PASS report. Every timing check passed in both modes, as did equivalence,
the RTL match, the gate-level simulations, LVS, power, the grid and the placement.

.. table:: Failing items by class

   ==========  =========================  ===========================================================
   class       item                       figure and cause
   ==========  =========================  ===========================================================
   layout      routing rules/Rect_Only    1,827 on M4 and 1,747 on M6, every one at a slice edge pin
   decks       drc M4.AUX.3, M6.AUX.3     371 and 344 bends, at the same pins
   decks       drc M6.W.3                 328, two at each joint of a block wire and an M6 pin
   layout      ir drop/VDD, drop/VSS      4.63% and 3.68% against 1.5%, worst at tag banks 0 and 2
   project     goals                      1,099 M headers/s in the lowest slice, against 1,100
   function    mutants (open)             19 and 23 of 30 caught over all modules, not 85%
   project     record                     no row yet, cured by the recording run
   ==========  =========================  ===========================================================

The routing and drc items share one cause, described in the record of the block's route. The
slice's edge pins are wider than the block's wires, and M4 and M6 allow only rectangles, so each
joint is a T. A block wire of 32 nm splits the 160 nm end of an M6 pin into two 64 nm edges,
which M6.W.3 forbids, and the rule's width projection marks the same pieces again at the pin's
inner end, so every joint gives two M6.W.3 markers.

The IR drop comes from the block's grid. The block draws 144 mW at TT, 126 mW of it in the
macros (slices, tag banks and sensor), through M8 and M9 straps 1.6 um wide every 10 um a net,
fed at one point per bump. Two trials on the same layout, each with ``--only ir``, show that no
single change will do:

.. table:: IR drop trials, VDD and VSS

   ==============================================  =========  =========
   trial                                           VDD        VSS
   ==============================================  =========  =========
   as built, one feed point per bump                4.63%      3.68%
   each bump a 16 um pad along its M9 strap         2.83%      2.69%
   M8 and M9 straps 3.2 um wide (DEF edit)          3.34%      2.82%
   ==============================================  =========  =========

The bench's throughput goal misses by a rounding step. Slice 3 made 5,996 decisions in the
6,000 cycles of the workload window (1,099.4 M headers/s).

Figures
-------

.. table:: Main figures of the first run

   =======================  ==============
   figure                   value
   =======================  ==============
   setup slack (SS)         +22.2 ps
   hold slack (FF)          +5.4 ps
   clock skew               22.7 ps
   port skew                13.2 ps
   clock slew               52.4 ps
   power                    144.1 mW
   IR drop, VDD             4.63%
   cell area                5,355 um2
   utilization              73.5%
   router markers           3,574
   drc markers judged       1,043
   =======================  ==============

Not checked in this session: the full drc over all windows, and a grid with both wider straps
and pads, which needs the power grid stage and a new layout.
