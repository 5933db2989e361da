Own checks across both levels on the final layouts (own-checks-3)
=================================================================

``make signoff-scripts`` ran on commit ``e211675`` with the outputs of the whole sign-off runs
``slice-final-6`` and ``top-final-3`` (second run) in ``build/signoff/``, and the routed DEF and
netlists of the same layouts. It runs the own checks, the four-state reset check and the scan
flush of every chain through the routed netlists. Every part passed, in 2 minutes.

.. table:: Results

   ===============  ======  =============================================================
   check            result  figure
   ===============  ======  =============================================================
   flat timing      pass    setup +7.2 ps at SS, hold +9.5 ps at FF, in both modes
   port skew        pass    8.2 ps off the mean at SS (bar 45.5 ps), 8.3 ps at FF
   IR sum           pass    VDD 1.404% and VSS 1.108% of 0.7 V against 2%; VDDA 0.473%
   SLVT share       pass    14.8% of the cells of both levels (bar 35%)
   sensor checks    pass    0.035 um from the centre, no cell within 4 um, no signal shape
                            on M1 to M5 over it
   four-state       pass    18 control outputs known for 20 cycles after reset
   scan flush       pass    slice netlist 8 chains, 5,223 flops; block with its slices
                            36 chains, 26,523 flops
   ===============  ======  =============================================================

From the logs::

    mode   corner check     WNS ns     TNS ns unannotated
    func   SS     setup     0.0072     0.0000           0
    func   FF     hold      0.0095     0.0000           0
    shift  SS     setup     0.9045     0.0000           0
    shift  FF     hold      0.0095     0.0000           0

    net    slice mV  block at slices mV  sum mV  block own mV  worst %  at
    VDD        2.18                5.63    7.81          9.83    1.404  clock_bank0
    VSS        2.50                5.20    7.71          7.76    1.108  clock_bank2
    VDDA          -                   -       -          3.31    0.473  u_sensor

    level                    cells     RVT     LVT    SLVT  SLVT %
    rtr_slice                23643   16968    4007    2668    11.3
    wivenhoe_rtr             42035   28699    3763    9573    22.8
    block (4 slices + top)  136607   96571   19791   20245    14.8

The flat setup slack (+7.2 ps) is below the block's own run (+11.1 ps), as in ``own-checks-2``,
because the flat run takes the port delays' reference from the mean arrival over the slices'
registers too. The summed IR drop is now set by the block's own worst point (the bank clock buffer
of bank 0, 9.83 mV) rather than by a point inside a slice, since the slice's share fell to 2.2 mV.
The SLVT share of the band rose from 13.3% to 22.8% with the early read path and the ECO stage's
repairs, and the whole stays well under the bar.

The chain lengths changed with the new netlists: 652 or 653 flops in the slices' chains and 1,407
or 1,408 in the band's.
