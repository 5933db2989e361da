Whole sign-off of the block with the early read slot (top-final-3)
==================================================================

These runs judge the block of the RTL of ``2702d90`` on the slice of ``slice-final-6``. Both ran as
``signoff run signoff/wivenhoe_rtr.toml -j 5 --record``.

First run: clock pin slew
-------------------------

The first run judged the layouts of ``079a4b0`` with the testbench of ``0a599b0`` and ended with
SIGNOFF FAIL. Every check passed but ``clocks``, and the throughput goal was open as listed::

    FAIL  clocks       8 of 10 items passed, 2096 s
    slew/func/TT   61.821 ps (at most 60), u_tag_xbar.g_bank[3].u_bank.domain_q[623]$_DFFE_PP_/CLK; 21 of 5634 pins over

All 21 pins hang on one leaf of the band's tree, ``clknet_leaf_66_clk_band``, which a BUFx12f
drives into 64 register clock pins of tag bank 3 spread over about 25 x 20 um. The tree builder
sized that leaf for 60 ps on estimated wires, and the routed wire (21.2 fF of 43.8 to 51.6 fF in
all) took it over. Only sign-off checked the clock pin slew at TT, since the routed runs before it
(``route-early-1``) ran only the slack and electrical checks. A larger driver was not enough: on
the extracted wires the leaf read 62.9 ps with the BUFx12f, 58.7 ps with a BUFx16f and 56.9 ps with
a BUFx24, because most of the slew comes from the wire to the far pins.

Fix
---

The block's ECO stage now reads the TT corner too and splits every clock leaf whose register pins
exceed 55 ps there (``bd66d4f``). The leaf gets a second buffer of the same size on the same input
net, which takes the half of the pins that lies farther from the first buffer along the wider side
of their spread, and stands at their centre. Because the moved pins are then clocked a little
earlier, hold is repaired after any split. The first version repaired hold only where the routed
figures missed the margin, and left 1.8 ps at FF on scan shifts out of the moved registers. From
the stage's report (``build/wivenhoe_rtr/reports/6_1_eco.rpt``)::

    clock leaf split: clknet_leaf_66_clk_band 62.3 ps, 32 of 64 pins moved
    figure                             before      after
    SS setup WNS (ps)                   -4.62      12.38
    FF hold WNS (ps)                    10.87      10.18
    TT clock pin slew (ps)              62.33      48.59
    cells added 316, resized 502, moved 0, removed 0; nets routed again 1487; router markers 0

Second run
----------

The second run judged the layouts of ``bd66d4f`` with the testbench of ``bd8dd7d``, which adds the
bank cases of the mutant work. It took 54 minutes and ended with SIGNOFF OPEN: 28 checks passed,
and the only open item is the throughput goal in ``signoff/pending`` (1,099.7 M headers/s against
1,100). The slice's run in ``slice-final-6`` was on the same slice layout, since the slice's DEF and
GDS did not change.

.. table:: Block figures

   ==========================  ==================  ==================  ==================
   figure                      top-final-2         first run           second run
   ==========================  ==================  ==================  ==================
   setup slack (SS)            +23.4 ps            +9.9 ps             +11.1 ps
   hold slack (FF)             +7.8 ps             +9.8 ps             +9.5 ps
   clock pin slew (TT)         not recorded        61.8 ps (fail)      49.6 ps
   port skew (SS)              not recorded        13.9 ps             18.3 ps
   IR drop VDD / VSS / VDDA    1.21 / 1.17 / 0.47  1.40 / 1.11 / 0.47  1.40 / 1.11 / 0.47
   coverage lines / branches   96.8% / 96.2%       97.0% / 96.4%       97.0% / 96.4%
   mutants all / control       27 / 17             27 / 17             29 / 18
   cell area (band)            5378 um2            5683 um2            5700 um2
   utilization                 not recorded        74.1%               74.2%
   power                       145.6 mW            146.5 mW            146.6 mW
   cells at synthesis (band)   24,363              25,765              25,765
   ==========================  ==================  ==================  ==================

The worst setup path is ``rst_n`` into slice 0 (+11.1 ps), and the worst hold path a scan shift
between two valid bits of tag bank 3 (+9.5 ps at FF), next to the split leaf. The VDD drop rose
from 1.21% to 1.40% with the early read logic in the band, and its worst point is the bank clock
buffer of bank 0. The workload gave 5,999, 5,999, 5,998 and 6,000 decisions in 6,000 cycles on
slices 0 to 3 (1,099.9, 1,099.9, 1,099.7 and 1,100.1 M headers/s).

Block mutants 14, 96 and 106 survived the second draw. Mutant 26, 27 and 103 of the first draw are
caught by the new bank and flush cases. The run record ``mutants-final`` gives the test or proof of
each survivor. The drc check ran the kit's deck on 112 of the die's 560 windows, and the other
windows were not judged.

Report excerpt
--------------

The verdict lines of the second run, as printed::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 61 s
    PASS  size         2 of 2 items passed, 74 s
    PASS  structure    6 of 6 items passed, 83 s
    PASS  design       14 of 14 items passed, 92 s
    PASS  equiv        6 of 6 items passed, 334 s
    PASS  crossings    3 of 3 items passed, 480 s
    PASS  lvs          7 of 7 items passed, 574 s
    PASS  electrical   13 of 13 items passed, 849 s
    PASS  parasitics   3 of 3 items passed, 850 s
    PASS  slack        36 of 36 items passed, 852 s
    PASS  corners      11 of 11 items passed, 853 s
    PASS  rtl          7 of 7 items passed, 858 s
    PASS  grid         9 of 9 items passed, 983 s
    PASS  coverage     3 of 3 items passed, 1305 s
    PASS  power        3 of 3 items passed, 1519 s
    PASS  bench        14 of 14 items passed, 1642 s
    PASS  exceptions   3 of 3 items passed, 1675 s
    PASS  clocks       10 of 10 items passed, 1675 s
    PASS  constrained  19 of 19 items passed, 1675 s
    PASS  sdc          20 of 20 items passed, 1678 s
    PASS  ir           3 of 3 items passed, 1758 s
    PASS  routing      6 of 6 items passed, 1766 s
    PASS  macros       15 of 15 items passed, 1975 s
    PASS  gatesim      22 of 22 items passed, 1982 s
    PASS  drc          3 of 3 items passed, 3177 s
    PASS  mutants      2 of 2 items passed, 3258 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        2 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN wivenhoe_rtr (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
