Release 1.0 runs (release-1)
============================

Both levels were run with ``signoff run ... --release`` in the work tree at ``e211675``, on the
layouts of ``bd66d4f``, whose final DEF and netlists are byte for byte those of the clean
``make signoff`` in ``make-signoff-2``. The slice ran with five jobs (40 minutes), the block with
four (72 minutes), side by side with the clean run.

.. table:: Verdicts

   ==============  ===================================================================
   level           release verdict
   ==============  ===================================================================
   rtr_slice       SIGNOFF PASS, 29 checks passed, record included
   wivenhoe_rtr    SIGNOFF FAIL, 29 checks passed, goals failed on the throughput
                   (1,099.7 against 1,100), which a release may not leave open
   ==============  ===================================================================

So release 1.0 is not signed off. The one open item is the throughput goal of the sustained
workload, listed in ``signoff/pending`` with its figure and cause after three changes of the tag
bank's read path. Every other check of both levels passed under the release bars, with the same
figures as the recorded runs (block setup +11.1 ps at SS, hold +9.5 ps at FF).

Verdict lines of the block's release run::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 51 s
    PASS  size         2 of 2 items passed, 65 s
    PASS  structure    6 of 6 items passed, 76 s
    PASS  design       14 of 14 items passed, 95 s
    PASS  crossings    3 of 3 items passed, 295 s
    PASS  equiv        6 of 6 items passed, 505 s
    PASS  lvs          7 of 7 items passed, 701 s
    PASS  parasitics   3 of 3 items passed, 1125 s
    PASS  electrical   13 of 13 items passed, 1126 s
    PASS  slack        36 of 36 items passed, 1128 s
    PASS  corners      11 of 11 items passed, 1128 s
    PASS  rtl          7 of 7 items passed, 1295 s
    PASS  grid         9 of 9 items passed, 1345 s
    PASS  power        3 of 3 items passed, 1570 s
    PASS  coverage     3 of 3 items passed, 1996 s
    PASS  bench        14 of 14 items passed, 2083 s
    PASS  ir           3 of 3 items passed, 2378 s
    PASS  exceptions   3 of 3 items passed, 2567 s
    PASS  clocks       10 of 10 items passed, 2567 s
    PASS  constrained  19 of 19 items passed, 2567 s
    PASS  sdc          20 of 20 items passed, 2570 s
    PASS  routing      6 of 6 items passed, 2620 s
    PASS  macros       15 of 15 items passed, 2624 s
    PASS  gatesim      22 of 22 items passed, 2896 s
    PASS  drc          3 of 3 items passed, 4199 s
    PASS  mutants      2 of 2 items passed, 4338 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        2 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL wivenhoe_rtr (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

Verdict lines of the slice's release run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 29 s
    PASS  grid         7 of 7 items passed, 34 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  structure    6 of 6 items passed, 57 s
    PASS  design       14 of 14 items passed, 77 s
    PASS  equiv        6 of 6 items passed, 141 s
    PASS  lvs          7 of 7 items passed, 173 s
    PASS  crossings    2 of 2 items passed, 644 s
    PASS  parasitics   3 of 3 items passed, 788 s
    PASS  electrical   13 of 13 items passed, 788 s
    PASS  corners      11 of 11 items passed, 789 s
    PASS  slack        36 of 36 items passed, 789 s
    PASS  rtl          7 of 7 items passed, 1228 s
    PASS  exceptions   3 of 3 items passed, 1560 s
    PASS  constrained  19 of 19 items passed, 1560 s
    PASS  clocks       10 of 10 items passed, 1561 s
    PASS  sdc          20 of 20 items passed, 1563 s
    PASS  routing      6 of 6 items passed, 1617 s
    PASS  coverage     3 of 3 items passed, 1647 s
    PASS  power        3 of 3 items passed, 1711 s
    PASS  macros       11 of 11 items passed, 1873 s
    PASS  bench        14 of 14 items passed, 1942 s
    PASS  drc          3 of 3 items passed, 2047 s
    PASS  ir           2 of 2 items passed, 2070 s
    PASS  gatesim      22 of 22 items passed, 2161 s
    PASS  mutants      2 of 2 items passed, 2402 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rtr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
