Routed layouts with the early read slot (route-early-1)
=======================================================

Both levels were built from synthesis to GDS with the RTL of ``2702d90`` (flush arming and the
early read slot with the repeated slot-A read) and the flow of ``ad5c744``, which adds the ECO stage
after routing and places the block's ID-table stacks from the slice's layout. The build ran as
``make PNR_THREADS=4 gds-top final-slice`` in 6 min 52 s. It is not a sign-off: only sign-off's
slack and electrical checks were run on it (``--only slack,electrical``), and the rest of the whole
run (routing, drc, lvs, IR, equivalence, gate-level simulation, goals) is still to be done.

The early request leaves the slice from registers (``tag_early_*``), under the same output budget
as the stage-1 request (719 ps), and the bank's early pick sits beside its slot arbiter. At
placement with ideal clocks the slice met timing with +27.5 ps on ``tag_req_valid`` and the block
with +51 ps. After routing, the block was 4.6 ps short at SS before the ECO stage, which resized
957 cells and added 74, and met afterwards.

=====================================  ===============  ===============
Figure                                 rtr_slice        wivenhoe_rtr
=====================================  ===============  ===============
route stage, SS setup WNS (extracted)  +15.2 ps         -4.6 ps
ECO stage, SS setup WNS before/after   +18.1 / +18.1    -4.6 / +6.5
ECO stage, FF hold WNS before/after    +8.8 / +10.3     +10.9 / +10.7
ECO cells added, resized               405, 5           74, 957
router markers after the ECO           0                0
sign-off setup slack (SS)              +18.5 ps         +9.9 ps
sign-off hold slack (FF)               +10.0 ps         +9.8 ps
sign-off slack, electrical             pass, pass       pass, pass
design area after routing              4,825 um2 (62%)  not read
=====================================  ===============  ===============

Sign-off's figures come from ``signoff run ... --only slack,electrical`` with its own extraction,
and paths that touch the SRAMs and tag banks are estimates, because their views are typical only.
The block's setup is now 13.5 ps lower than in top-final-2 (+23.4 ps). Its worst paths are the west
header input of slice 1 (+9.9 ps), a slice's tag request into a bank's valid bit (+12.8 ps) and
rst_n into slice 0 (+13.0 ps), from ``timing/func/SS/setup.rpt`` of that run.

Sign-off's configuration of the slice did not yet list the output budgets of ``tag_early_*`` and
``tag_req_early`` in these runs (added in ``01bf1fe`` after the early sdc check failed on them), so
sign-off's port checks did not judge those outputs here. The SDC that timed them held the budgets.
