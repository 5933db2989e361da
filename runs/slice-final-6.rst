Whole sign-off of the slice with the early read slot (slice-final-6)
====================================================================

This run judges the slice of the RTL of ``2702d90`` (flush arming, early read slot and repeated
slot-A read), laid out by the flow of ``079a4b0`` with eight threads from an empty build folder. It
ran as ``signoff run signoff/rtr_slice.toml -j 6 --record`` on the testbench of ``0a599b0`` and took
29 minutes, while the whole model run shared the machine.

The verdict was SIGNOFF PASS, with 28 checks passed and none failing. The slice has no throughput
goal of its own. Its bench figure of 1,099.7 M headers/s is the block's workload seen from the slice
configuration, and the goal is judged at the block.

.. table:: Sign-off figures

   ========================  =====================  =====================
   figure                    slice-final-5          slice-final-6
   ========================  =====================  =====================
   setup slack (SS)          +8.8 ps                +18.5 ps
   hold slack (FF)           +5.1 ps                +10.0 ps
   IR drop, VDD / VSS        0.45% / 0.41%          0.31% / 0.36%
   clock slew at TT          not recorded           36.4 ps
   port skew (SS)            13.6 ps                7.2 ps
   coverage, lines           94.9%                  95.1%
   coverage, branches        96.0%                  96.2%
   mutants, all / control    27 of 30 / 18 of 20    28 of 30 / 18 of 20
   cell area                 3733.0 um2             3765.8 um2
   utilization               61.8%                  62.2%
   power                     21.45 mW               21.35 mW
   cells at synthesis        19,533                 19,447
   ========================  =====================  =====================

The setup slack rose by 10 ps with the new layout, whose route stage already read +18.05 ps and
which the ECO stage left as it was. The hold slack rose by 5 ps with the ECO stage, which reads the
extracted wires and repairs toward 10 ps of hold (``build/rtr_slice/reports/6_1_eco.rpt``: 405 hold
buffers, FF hold +8.76 ps before and +10.34 ps after). The worst
setup path runs from ``west_valid`` to the enable of the stage-0 clock gate, and the worst hold
path is a scan shift between two header registers. The slice's worst output path at SS is
the new ``tag_early_owner[1]``, with 51.7 ps to spare, and the worst output hold at FF is 35.7 ps
(``tag_req_domain[2]``).

The mutants that survived this draw are 10 (the ID table's enable stuck at 1), 21 (the reset of
``free_in_valid_q`` cut), 99 (bit 3 of ``credits_take`` stuck at 0) and 109 (the ID table read
decode of a configuration request stuck at 1). Their tests and proofs are in the run
record ``mutants-final``.

The drc check ran the deck on 36 of the die's 91 windows, and the other windows were not judged in
this run.

Report excerpt
--------------

The verdict lines of the run, as printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 21 s
    PASS  grid         7 of 7 items passed, 26 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    6 of 6 items passed, 52 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  equiv        6 of 6 items passed, 112 s
    PASS  lvs          7 of 7 items passed, 149 s
    PASS  crossings    2 of 2 items passed, 242 s
    PASS  routing      6 of 6 items passed, 573 s
    PASS  electrical   13 of 13 items passed, 769 s
    PASS  parasitics   3 of 3 items passed, 770 s
    PASS  slack        36 of 36 items passed, 771 s
    PASS  corners      11 of 11 items passed, 771 s
    PASS  bench        14 of 14 items passed, 923 s
    PASS  rtl          7 of 7 items passed, 994 s
    PASS  macros       11 of 11 items passed, 1001 s
    PASS  coverage     3 of 3 items passed, 1264 s
    PASS  power        3 of 3 items passed, 1382 s
    PASS  exceptions   3 of 3 items passed, 1442 s
    PASS  clocks       10 of 10 items passed, 1442 s
    PASS  constrained  19 of 19 items passed, 1442 s
    PASS  sdc          20 of 20 items passed, 1444 s
    PASS  gatesim      22 of 22 items passed, 1530 s
    PASS  drc          3 of 3 items passed, 1573 s
    PASS  ir           2 of 2 items passed, 1590 s
    PASS  mutants      2 of 2 items passed, 1731 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rtr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
