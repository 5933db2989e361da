Whole sign-off from a clean checkout
====================================

``make signoff`` ran in a fresh clone of ``ccb988c`` with an empty ``build/`` and no copy of the
limits' lock beside it, so the lock check was not applicable. It synthesized both levels, built
them to GDS, ran the slice's and then the block's whole sign-off with four jobs each, and then the
own checks, the four-state check and the scan flush on the routed netlists. It took 71.6 minutes
and ended with exit status 0.

.. table:: Results

   ===========================  ========================================================
   part                         result
   ===========================  ========================================================
   ``rtr_slice`` sign-off       SIGNOFF PASS, 27 checks passed
   ``wivenhoe_rtr`` sign-off    SIGNOFF PASS, 29 checks passed
   own checks                   flat timing, port skew, IR sum (VDD 1.221%, VSS 1.165%),
                                SLVT share and sensor checks passed
   four-state check             18 control outputs known for 20 cycles after reset
   scan flush                   all 44 chains of both routed netlists passed (8 in the
                                slice netlist, 36 in the block's with the slices)
   ===========================  ========================================================

The layouts came out the same as those of ``slice-final-5`` and ``top-final-2``. Setup and hold
slack and cell area of both levels are equal to the last digit. Power and IR drop differ a little
(block 144.2 mW against 145.6 mW, slice IR 0.42% against 0.45%), because the testbench of this
commit has more directed cases in its workload run, which gives the activity.
