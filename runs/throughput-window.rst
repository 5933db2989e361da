Throughput with the read window (seeds-1)
==========================================

Release 1.0 lost two cycles on slice 2 in the seed-1 workload run (5,998 decisions in the 6,000-cycle
window, 1,099.7 M headers/s) and ten over seeds 1 to 16, because a completion's bank read had to come
at edge 1, 2 or 3 of its header (record *Throughput with the early read slot*). Release 1.1 uses the
entry in the slice's last cycle, so a read may come at any edge from 1 to 5, and each bank books its
reads earliest deadline first (*Wivenhoe-RTR specification*, section "Tag path").

We ran the workload for seeds 1 to 16 with ``scripts/workload_seeds`` (Verilator build of the
testbench, four jobs) on the RTL of ``b61c63e``, whose band and slice are those laid out in
``route-window-1``. The run's traffic, seed, window, counting and FIGURE lines are those of release 1.0:
the first 1,786 lines of ``tb/wivenhoe_rtr_tb.sv``, which hold the traffic generator, the driver,
``run_workload`` and ``worst_latency``, are identical to those of ``c444c35`` (``diff`` of the two
files' first 1,786 lines is empty). Only the dispatch changed: the workload test now starts from an
initial block of its own, with the same cycle limit of 30,000.

::

    seed   decisions (slices 0 to 3)   lost (slices 0 to 3)
    1      6000 6000 6000 6000         0 0 0 0
    ...
    16     6000 6000 6000 6000         0 0 0 0
    lost cycles per slice: 0 0 0 0, overall 0

================================================  ===========  ===============  ==================
RTL                                               lost, sum    seed 1, lowest   slices at 6000,
                                                  of 16 seeds  slice            seeds of 16
================================================  ===========  ===============  ==================
2702d90, release 1.0 (early read, repeated read)  10           5998             12
b61c63e, release 1.1 (read window)                0            6000             16
================================================  ===========  ===============  ==================

Sign-off's bench check reads the seed-1 figure: ``FIGURE slice_mheaders_per_s 1100.1``, with every
slice at 6,000 decisions (bench run ``bench-top-5``, 15 of 15 items passed). The throughput goal is
met, so its row left ``signoff/pending``.

Two rules of the band cost grants against a pure earliest-deadline arbiter, and neither cost a cycle
here: every request ahead counts in a request's rank, sharers and refused ones too (review row W11),
and an early read steps back for any request of the cycle that could use its edge. The 16 seeds are
the testbench's figures and are not part of sign-off.

The release 1.0 burst, counted again
------------------------------------

The record *Throughput with the early read slot* lists seven reads of bank 2 from headers taken in
three cycles, and the specification and README of release 1.0 speak of eight. A probe in a copy of
the release 1.0 bank (``c444c35``, seed 1, outside the project, not kept) printed every request,
grant, refusal and read of bank 2. There were eight reads, from headers taken at four consecutive
edges (9377 to 9380), one read at every edge from 9378 to 9385, none shared:

=====  =====  =====  ===  ====  ==========================================
taken  read   slice  tag  last  served by
=====  =====  =====  ===  ====  ==========================================
9377   9378   0      154  no    early read
9378   9379   0      154  no    early read
9378   9380   2      151  yes   slot A
9378   9381   3      132  yes   slot B
9379   9383   0      154  yes   slot B, after one refusal
9379   9382   3      148  yes   slot B
9380   9384   1      161  yes   slot B, after one refusal
9380   9385   2      145  yes   slot B, after two refusals
=====  =====  =====  ===  ====  ==========================================

The record had left out the first completion of tag 154 (taken at 9377). The four refusals of the
whole run were these, and slice 2's two refusals of tag 145 are its two lost cycles. The same burst
was not traced on release 1.1, whose seed-1 run loses no cycle on any slice.
