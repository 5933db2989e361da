Own checks across both levels on the signed-off layouts
=======================================================

The own checks ran with ``make own-checks`` on the outputs of ``slice-final-5`` and
``top-final-2``, while the block's run was still in its drc step, which writes nothing that they
read. The sensor checks read the final DEF of ``top-route-3``.

.. table:: Results

   ===============  ======  =============================================================
   check            result  figure
   ===============  ======  =============================================================
   flat timing      pass    setup +13.8 ps at SS, hold +5.2 ps at FF, in both modes
   port skew        pass    17.4 ps off the mean at SS (bar 45.5 ps), 16.5 ps at FF
   IR sum           pass    VDD 1.254% and VSS 1.166% of 0.7 V, against 2%; VDDA 0.473%
   SLVT share       pass    12.6% of the cells of both levels
   sensor checks    pass    0.035 um from the centre, no cell within 4 um, no signal shape
                            on M1 to M5 over it
   ===============  ======  =============================================================

Flat timing::

    mode   corner check     WNS ns     TNS ns unannotated
    func   SS     setup     0.0138     0.0000           0
    func   FF     hold      0.0052     0.0000           0
    shift  SS     setup     0.9014     0.0000           0
    shift  FF     hold      0.0052     0.0000           0

IR sum::

    net    slice mV  block at slices mV  sum mV  block own mV  worst %  at
    VDD        3.12                5.66    8.78          8.45    1.254  clkbuf_leaf_1__05313_ in the slice, fed at u_slice2
    VSS        2.88                5.22    8.10          8.16    1.166  rebuffer13025
    VDDA          -                   -       -          3.31    0.473  u_sensor

SLVT share::

    level                    cells     RVT     LVT    SLVT  SLVT %
    rtr_slice                23588   16554    4116    2918    12.4
    wivenhoe_rtr             38326   29371    3848    5107    13.3
    block (4 slices + top)  132678   95587   20312   16779    12.6

Compared with ``own-checks-1``, the summed IR drop went from 4.63% to 1.25% on VDD and the
check now passes. The worst flat setup path is the reset from its port to a register in the band
(``u_tag_xbar.free_in_valid[4]``), 13.8 ps, where the block's own run reads its worst reset path at
23.4 ps. The likely cause, not traced further, is the reference of the port delays: they count
from the mean clock arrival at the registers, and the flat run takes that mean over the slices'
registers too. The worst flat hold path is a scan shift between two
pipeline registers inside slice 1, +5.2 ps, as in the slice's own run (+5.1 ps).
