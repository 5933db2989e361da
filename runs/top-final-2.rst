Whole sign-off of the block on the new grid and pins
====================================================

This run judges the block of ``top-route-3``: the shared slot-B read of the tag banks
(``b3f1a69``), the power grid with wide M8 and M9 straps, 20 um bump pads, the bank macro grid
and the stacks over the slices' ID tables (records ``top-power-grid`` and ``slice-power-feed``),
and the slice of ``slice-final-5`` with every edge pin on M4 at the wire's width (record
``slice-pins``). It ran with ``--record`` on a clean checkout of ``a810ef8``, whose open-item list
no longer held the rows that a short ``--only ir,routing`` run had shown to pass.

The verdict was SIGNOFF PASS, with 29 checks passed and none failing. The run took 46 minutes at
``-j 4``, 42 of them until drc finished.

.. table:: Sign-off figures

   =======================  ==================  ==================
   figure                   top-final-1         top-final-2
   =======================  ==================  ==================
   setup slack (SS)         +22.2 ps            +23.4 ps
   hold slack (FF)          +5.4 ps             +7.8 ps
   clock skew               22.7 ps             22.8 ps
   port skew (SS)           13.2 ps             12.3 ps
   IR drop, VDD             4.63%               1.21%
   IR drop, VSS             3.68%               1.17%
   IR drop, VDDA            0.47%               0.47%
   routing markers          3,574               0
   drc rules failing        3                   0
   throughput, lowest       1,099               1,100 (1,099.6)
   mutants, all / control   19 and 23 of 30     27 of 30 / 17 of 20
   coverage, lines          not recorded        96.8%
   coverage, branches       not recorded        96.2%
   power                    144.1 mW            145.6 mW
   cell area                5,355 um2           5,378 um2
   =======================  ==================  ==================

Every item that failed in ``top-final-1`` passes. The routing and drc markers went with the T
joints at the slices' pins. The worst IR drop is now at the tag banks' clock buffers,
8.45 mV on VDD at ``clock_bank0``. The bench's throughput figure is a whole number: the lowest
slice made 5,997 decisions in the 6,000 cycles of the window, 1,099.6 M headers/s, which the
testbench rounds to 1,100. The three lost cycles each followed completions for three different
tags of one bank within two edges, which two read slots cannot serve.

Sign-off adds the specification's 4 mW for each tag bank to the power that the bank's Liberty view
already gives, so each bank is analysed at about 10 mW. The grid was sized for that.

The mutants that survived this draw: 12 and 14 (clock pins inverted at a domain register's clock
gate and at a tag bank's write clock), 30 (a lane's valid stuck at 0 in the allocator's count of
equal frees), 91 (``decode_tag_request`` stuck at 1 in stage 1's hold), 96 (the error log's reset
term) and 105 (a bank writing one tag's domain without a write). The testbench of ``24180c9``
catches 105, which this run did not use.

The drc deck runs on 112 of the die's 560 windows, drawn by the run's seed. Three more runs of
the drc check alone on the same GDS, with ``--seed 2``, ``3`` and ``4`` (``top-drc-seed2`` to
``top-drc-seed4``, 20 minutes each at ``-j 4``), passed as well. Which windows the four draws
share is not reported, so the part of the die judged lies between 112 and 448 windows. The rest
was not judged.
The slices are traced to their pins in LVS and checked inside only by their own run.

Report excerpt
--------------

The verdict lines of the run, as printed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 29 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    6 of 6 items passed, 41 s
    PASS  design       14 of 14 items passed, 64 s
    PASS  equiv        6 of 6 items passed, 173 s
    PASS  grid         9 of 9 items passed, 227 s
    PASS  lvs          7 of 7 items passed, 324 s
    PASS  crossings    3 of 3 items passed, 599 s
    PASS  parasitics   3 of 3 items passed, 778 s
    PASS  electrical   13 of 13 items passed, 778 s
    PASS  slack        36 of 36 items passed, 778 s
    PASS  corners      11 of 11 items passed, 779 s
    PASS  routing      6 of 6 items passed, 975 s
    PASS  bench        13 of 13 items passed, 1145 s
    PASS  power        3 of 3 items passed, 1190 s
    PASS  macros       15 of 15 items passed, 1364 s
    PASS  exceptions   3 of 3 items passed, 1364 s
    PASS  clocks       10 of 10 items passed, 1364 s
    PASS  constrained  19 of 19 items passed, 1365 s
    PASS  sdc          20 of 20 items passed, 1370 s
    PASS  rtl          7 of 7 items passed, 1471 s
    PASS  coverage     3 of 3 items passed, 1474 s
    PASS  ir           3 of 3 items passed, 1505 s
    PASS  gatesim      20 of 20 items passed, 1658 s
    PASS  drc          3 of 3 items passed, 2508 s
    PASS  mutants      2 of 2 items passed, 2750 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wivenhoe_rtr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
