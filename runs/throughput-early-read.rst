Throughput with the early read slot
===================================

The workload run (seed 1) gave 5,997 to 5,999 decisions in the 6,000-cycle window on the lowest
slice, which the testbench printed as 1,100 after rounding. Printed to one decimal, the RTL of
7c3c496 gives 1,099.9. Every lost cycle was a front held by a refused tag bank read. A probe in a
copy of the bank printed each refusal with the requests around it:

::

    bank 0 cyc 7287 req 1011 grant 1010 ga 0010 gb 1000 resv 0 | idx 233 231 0 0
    bank 2 cyc 7950 req 0101 grant 0001 ga 0000 gb 0001 resv 1 | idx 246 2 251 233

The first is three completions for one bank in one cycle, the second two completions in a cycle
whose slot A the previous cycle's slot B had booked. An idle edge one cycle earlier would have served
each of them, which led to the early read slot. Split completions of one tag (tag 246 three times
within four cycles in the second trace) led to the repeated slot-A read.

Attempts
--------

We judged every attempt by the lost cycles of the workload run over 16 seeds (``+seed=1`` to 16), in
the Verilator build of the testbench, because the traffic reacts to the design and one seed moves
by a cycle or two either way. The shared slot-B read (b3f1a69) is the first attempt and is in the
baseline.

===============================================  ===========  ===============  ==================
RTL                                              lost, sum    seed 1, lowest   slices at 6000,
                                                 of 16 seeds  slice            seeds of 16
===============================================  ===========  ===============  ==================
7c3c496, baseline with the shared slot-B read    58           5999             2
early read slot, raw proxy ID test               14           5998             7
early read slot and repeated slot-A read         7            5998             13
same and a late repeat of an early read          7            5998             13
early read and repeat, no proxy ID test (final)  10           5998             12
===============================================  ===========  ===============  ==================

The late repeat (the next header taking an early read's result a register later) gained nothing and
was dropped. The raw proxy ID test missed timing at placement by 78 ps on the west port's input
path (and by 17 ps on the request's output when made after the register), so the final RTL
(2702d90) asks early for every completion-like header and serves only a header that needed no
correction. At placement with ideal clocks the slice met timing with the early request at +27.5 ps
on its output and the block at +51 ps (these builds, commit 2702d90).

A third kind of change, reading two entries per word, was worked out on the traces and not built.
None of the reads in the remaining seed-1 burst share a word, so it would not remove those cycles.

What limits the figure
----------------------

With the final RTL, seed 1 loses two cycles on slice 2 (1,099.7 M headers/s). Bank 2 receives
completions for tags 154, 151, 132, 154 (a last completion), 148, 161 and 145, taken in three
consecutive cycles. Their read windows span five edges, and the two reads of tag 154 cannot share
because the second is a last completion that must clear the valid bit. One read port per bank and
edge cannot serve seven reads in five edges without a later slot, which would lengthen the 8-cycle
latency. The goal stays open in signoff/pending with that figure.

Not checked
-----------

No layout of the final RTL has been routed and signed off yet, so its timing is known only at
placement. The 16-seed figures are from the testbench alone and are not part of sign-off.
