Whole sign-off from a clean checkout, final layouts (make-signoff-2)
====================================================================

``make signoff`` ran in a fresh clone of ``cc19793`` with an empty ``build/`` and no copy of the
limits' lock beside it, so the lock check was not applicable. It synthesized both levels, built
them to GDS with the ECO stages, ran the slice's and then the block's whole sign-off with four jobs
each, and then the own checks, the four-state check and the scan flush on the routed netlists. It
ended with exit status 0 after 7,715 s (2 h 9 min). The machine was shared all along with the
recorded block run, both release runs, CI and two proof jobs (load average 14 to 17), so the time
is far above the 71.6 minutes of the unshared run ``make-signoff-1`` on earlier layouts.

.. table:: Results

   ===========================  ========================================================
   part                         result
   ===========================  ========================================================
   ``rtr_slice`` sign-off       SIGNOFF PASS, 28 checks passed, record within its bars
   ``wivenhoe_rtr`` sign-off    SIGNOFF OPEN, 28 checks passed, the throughput goal open
                                as listed (1,099.7 against 1,100)
   own checks                   flat timing, port skew, IR sum, SLVT share and sensor
                                checks passed
   four-state check             18 control outputs known for 20 cycles after reset
   scan flush                   all 44 chains of both routed netlists passed (8 in the
                                slice netlist, 36 in the block's with the slices)
   ===========================  ========================================================

Compared with the recorded runs
-------------------------------

The clone's layouts are those of the work tree: the final DEF and the synthesized netlist of both
levels have the same SHA-256 as the inputs of ``slice-final-6`` and of the second run of
``top-final-3``. The GDS files differ in their bytes, and the drc and lvs checks passed on both.
Every figure of both reports is equal to the recorded one to the last digit, for example:

.. table:: Figures of the clean run and the recorded runs

   ==============================  =====================  =====================
   figure                          rtr_slice              wivenhoe_rtr
   ==============================  =====================  =====================
   setup slack at SS               +18.535 ps, same       +11.130 ps, same
   hold slack at FF                +10.024 ps, same       +9.491 ps, same
   IR drop (worst net)             0.3577%, same          1.4039%, same
   clock pin slew at TT            36.4 ps, same          49.6 ps, same
   mutants all / control           93.3% / 90.0%, same    96.7% / 90.0%, same
   lowest slice throughput         1,099.7, same          1,099.7, same
   power                           21.345 mW, same        146.562 mW, same
   ==============================  =====================  =====================

The slice run in the clone used the testbench of ``cc19793``, which has the bank cases of the
mutant work, while ``slice-final-6`` ran on the testbench before them. Its figures came out the
same.

``make handoff`` then ran in the same clone after pulling ``0dd6f0e``, which changes no layout
input. It wrote every hand-off view from the clone's layouts and its check passed, in 129 s.
