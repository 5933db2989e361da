Own checks across both levels
=============================

The own checks ran with ``make own-checks -k`` on the slice's passing run (``slice-final-4``)
and on a copy of the outputs of the block's first whole sign-off run on the route of
``top-route-2``. The copy was taken because the recording run empties the block's sign-off
folder, and it holds the same netlist, parasitics and IR results. The sensor checks read the
final DEF of the route stage.

.. table:: Results

   ===============  ======  =============================================================
   check            result  figure
   ===============  ======  =============================================================
   flat timing      pass    func setup +9.8 ps at SS, hold +8.1 ps at FF in both modes
   port skew        pass    15.5 ps off the mean at SS (bar 45.5 ps), 12.9 ps at FF
   IR sum           fail    VDD 4.631% and VSS 3.822% of 0.7 V, against 2%
   SLVT share       pass    11.6% of the cells of both levels
   sensor checks    pass    no cell within 4 um, no signal shape on M1 to M5 over it
   ===============  ======  =============================================================

Flat timing::

    mode   corner check     WNS ns     TNS ns unannotated
    func   SS     setup     0.0098     0.0000           0
    func   FF     hold      0.0081     0.0000           0
    shift  SS     setup     0.9032     0.0000           0
    shift  FF     hold      0.0081     0.0000           0
    flat timing: passed

Port skew::

    mode   corner clock  registers at ports  mean ns        ports ns  off ns  bar ns  farthest
    func   SS     clk        26155     2402   0.2525  0.2369-0.2641   0.0155  0.0455  u_slice0/u_out_queue.write_slot[0]$_SDFFE_PP1P_/CLK
    func   FF     clk        26155     2402   0.1659  0.1530-0.1762   0.0129  0.0455  u_config.result_q[48]$_DFFE_PP_/CLK
    port skew: passed

IR sum::

    net    slice mV  block at slices mV  sum mV  block own mV  worst %  at
    VDD        2.94               26.13   29.07         32.42    4.631  u_tag_xbar.g_bank[0].u_bank.u_sram.u_macro
    VSS        2.76               24.00   26.75         25.77    3.822  u_id_route.u_table.u_macro in the slice, fed at u_slice0
    VDDA          -                   -       -          3.31    0.473  u_sensor
    IR sum: FAILED

SLVT share::

    level                    cells     RVT     LVT    SLVT  SLVT %
    rtr_slice                23700   16852    4349    2499    10.5
    wivenhoe_rtr             38096   28865    3872    5359    14.1
    block (4 slices + top)  132896   96273   21268   15355    11.6
    SLVT share: passed

Flat hold at FF (+8.1 ps) reads better than the block's own sign-off hold (+5.4 ps), which
times the slices by their Liberty models.

The IR sum fails for the same reason as the block's own ir check. The block draws 142 mW at TT,
nearly twice the plan's estimate, and its M8 and M9 straps (1.6 um every 10 um a net) are fed at
one point a bump. The block's own drop reaches 26 mV at the slices' stacks, against the 10.5 mV
that the top's share of the budget allows, so a new grid is needed before the slice's 2.9 mV
matters. Nothing here was run on the recording run's own outputs.
