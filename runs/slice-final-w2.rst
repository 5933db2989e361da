Whole sign-off of the release 1.1 slice (slice-final-w2)
========================================================

This run judges the slice of release 1.1 (RTL of ``4463e36``, the entry used in the last cycle),
laid out on the frozen outline by the flow of ``70fec06`` (record ``route-window-2``). It ran as
``signoff run signoff/rtr_slice.toml --record -j 4`` on the testbench of ``81bdaec`` and took 61
minutes, on a machine shared with the block's layout, the block's stopped sign-off and a CI check.

The verdict was SIGNOFF PASS, with 28 checks passed and none failing. The run wrote its figures to
``runs/signoff.csv``.

.. table:: Sign-off figures

   ========================  =====================  =====================
   figure                    slice-final-6 (1.0)    slice-final-w2 (1.1)
   ========================  =====================  =====================
   setup slack (SS)          +18.5 ps               +11.7 ps
   hold slack (FF)           +10.0 ps               +10.3 ps
   IR drop, VDD / VSS        0.31% / 0.36%          0.33% / 0.33%
   clock slew at TT          36.4 ps                38.2 ps
   port skew (SS)            7.2 ps                 12.0 ps
   coverage, lines           95.1%                  95.3%
   coverage, branches        96.2%                  96.2%
   mutants, all / control    28 of 30 / 18 of 20    28 of 30 / 18 of 20
   cell area                 3765.8 um2             3848.7 um2
   utilization               62.2%                  63.3%
   power                     21.35 mW               21.45 mW
   cells at synthesis        19,447                 20,188
   die area                  8,351.6 um2            8,351.6 um2
   drc violations            0                      0
   ========================  =====================  =====================

The worst setup path runs from ``west_header[135]`` into the west port register (+11.7 ps), and the
worst output path to ``tag_early_owner[1]`` (+38.9 ps). The early request's valid flag, whose proxy bus
compare moved into cycle 0 (review row W3), is not among the worst paths. The slice's bench figure of
1,100.1 M headers/s is the block's workload seen from the slice configuration.

Mutants: the draw is the same as in ``func-slice-1``, and slice mutant 107 is now caught by the new
``completions`` case, so the control draw rose from 17 to 18 of 20. The survivors are 10, 23, 98 and
109, the same mutants as release 1.0's slice 10, 21, 99 and 109 (*Wivenhoe-RTR verification*,
Mutants).

Not run: antenna, frozen, rebuilt, levels and faults have nothing to judge at this level (N/A), and
record wrote the figures rather than comparing them. The drc check judged its seed's draw of
windows, as in release 1.0.
