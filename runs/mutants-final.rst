Mutant draws with the bit-2 neighbour and served-read bank cases
================================================================

The last draws on the current RTL (``mut-slice-final`` and ``mut-block-final``) left slice mutants
10, 21, 99 and 109 and block mutants 14, 26, 27, 96 and 106. Proofs already covered slice 21 and 99
and block 14 and 96. Block mutant 30 of an earlier draw, which is no longer drawn, had a proof
attempt that gave no answer.

Two of the block survivors changed how the tag banks serve completions and were missed only because
no case reached them. Mutant 26 takes bit 2 of bank 1's booked slot-B tag as 1 in one slice's share
compare, so that slice can share the booked read with a tag that differs in bit 2 alone and restore
the other tag's entry. Mutant 27 counts slice 2's request as waiting at bank 2 after the early read
has served it, which takes the next edge away from the early read. We added a case for each to the
``banks`` run. The first version of the bit-2 case booked slot B in bank 1 only from slices 0 and
2, while the mutant sits in slice 3's compare, and ``mut-block-4`` still had 26 as a survivor. The
case now runs from every slice pair and start phase.

Block mutant 30 now has a proof at the bank, where pdr decides in 303 s. Block mutant 106 and slice
mutants 10 and 109 stayed open in these runs (see the last section). Their proof attempts gave no answer within 1800 s. Given 5400 s, the
attempt for 106 still gave none, while the miter of slice mutant 10 found its two sides different,
with inputs that the block may never give.

Runs
----

All runs used ``signoff run ... --only bench,mutants -j 4`` (``--only mutants`` for
``mut-block-base``) with ``--out`` under the worktree's own build folder. The machine was shared
with a whole sign-off of another worktree (load average 8 to 10).

.. table:: Draws

   ===============  =============  =========  ==========  ==========  ====================  =======
   run              level          testbench  all         control     survivors             time
   ===============  =============  =========  ==========  ==========  ====================  =======
   mut-block-base   wivenhoe_rtr   2776ac9    27 of 30    18 of 20    14 26 27 96 106       800 s
   mut-block-4      wivenhoe_rtr   781c6dc    28 of 30    18 of 20    14 26 96 106          900 s
   mut-block-5      wivenhoe_rtr   de056cd    29 of 30    18 of 20    14 96 106             808 s
   mut-slice-5      rtr_slice      de056cd    28 of 30    18 of 20    10 21 99 109          636 s
   ===============  =============  =========  ==========  ==========  ====================  =======

``mut-block-base`` repeats ``mut-block-final`` on the merged branch and gives the same survivors.
Its bench was built from the testbench of ``2776ac9``, but the input digest in its report was taken
after the testbench had been edited in the worktree, so it matches neither commit. The digests of
``mut-block-5`` and ``mut-slice-5`` match ``de056cd``. The bench check passed in every run with
the mutants (14 of 14 items).

From ``mut-block-5``::

    96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    26,all,caught,test=banks,"rtl/rtr_tag_bank.sv:115: u_tag_xbar.g_bank[1].u_bank.reserved_index_q[2] stuck at 1 in 'request_index[s] == reserved_index_q', ..."
    27,all,caught,test=banks,"rtl/rtr_tag_bank.sv:134: bit 2 of '~served' stuck at 1 in 'request & ~served', ..."

The sign-off's mutated build of ``mut-block-5``, run by hand on the ``banks`` run::

    +signoff_mutant=26   exit 1   BENCH FAIL: slice 3: decision mismatch for header
                                  c793e8678eb64b658401ff0e00083f891d00c2d8e370 accepted at edge 11058
                                  (error 0 expected): check 046/180 port 5/7 DW2 ace26800/c4e4d700
    +signoff_mutant=27   exit 1   BENCH FAIL: three completions for bank 2 behind one of slice 2 read
                                  early: header 1 of slice 1 took 9 edges, its front held
    no mutant            exit 0   BENCH PASS (1.7 s)

The same build in the simulator also gave exit 1 on the same two cases, and so did copies of the
RTL with mutant 27's change and with mutant 26's change made in every slice's compare. The bench
check passed in both draws, so all eleven runs pass on the RTL in Verilator.

.. table:: Survivors before and after

   ===========================  ===============  ==================================================
   mutant                       before           after
   ===========================  ===============  ==================================================
   block 26                     survivor         caught by the ``banks`` run (bit-2 neighbours)
   block 27                     survivor         caught by the ``banks`` run (three behind a served
                                                 read)
   block 14                     proved           proved, never acts (``mutant_reach``)
   block 96                     proved           proved equivalent (``tools/prove_mutant``)
   block 30, earlier draw       open, 3000 s     proved at the bank, never acts (303 s)
   block 106                    open             open, no answer in 1800 s nor 5400 s
   slice 21                     proved           proved equivalent (``mutant_miter``, 2 frames)
   slice 99                     proved           proved, never acts (``mutant_reach``)
   slice 10                     open             proved, never acts where its word is used
                                                 (``mutant_reach``, below)
   slice 109                    open             proved, never acts where its word is used
                                                 (``mutant_reach``, below)
   ===========================  ===============  ==================================================

Proofs
------

``scripts/prove_mutants`` ran on ``c511409`` on 2026-12-21 and took 32 minutes::

    PASS equiv_log_gate_always_on, exit 0 (72 s)
    PASS equiv_credit_take_bit2, exit 0 (9 s)
    PASS reach_credit_take_bit3, exit 0 (22 s)
    PASS reach_credit_take_bit2, exit 1 (7 s)
    PASS reach_bank_write_clock_inverted, exit 0 (3 s)
    PASS reach_lane3_against_lane0, exit 0 (348 s)
    PASS reach_completion_clear_lost, exit 1 (42 s)
    PASS miter_free_valid_unreset, exit 0 (932 s)
    PASS miter_done_stuck_low, exit 1 (475 s)
    9 passed, 0 failed

The bank flag of block mutant 30 is two slices' hits of one tag's last completion among requests
granted in one cycle, which two frees at one edge need. The bank is proved alone, with its inputs
free but for two rules that the slices keep: a request flagged as served early is the header of its
slice's early request of the cycle before, and no write lands on a tag within three edges of its
clear. A copy of the bank that loses a last completion's clear raises the flag in frame 11 (41 s).
The earlier flag, in the slice's allocator at the block level, gave no answer in 3000 s.

Attempts that gave no answer (exit 2), each with its time limit:

.. table:: Open proof attempts

   ================  =================================================================  ========  ================================
   mutant            command                                                            limit     result
   ================  =================================================================  ========  ================================
   block 106         ``formal/mutant_reach domain_write_always wivenhoe_rtr``            1800 s    no verdict, pdr at frame 15
   slice 10          ``formal/mutant_miter id_table_always_on rtr_slice``, 2 frames,     1800 s    no verdict, still in ``scorr``
                     view ``domain_with_write``
   slice 109         ``formal/mutant_miter id_table_every_slot rtr_slice``, 2 frames,    1800 s    no verdict, still in ``scorr``
                     view ``domain_with_write``
   block 106         the same as above                                                  5400 s    no verdict, pdr at frame 15
   slice 10          the same as above                                                  5400 s    different in frame 127 (2658 s)
   ================  =================================================================  ========  ================================

The miters of 10 and 109 keep the ID table's model in both sides (26,857 registers in all) and show
``tag_wr_domain`` as 0 while ``tag_wr_valid`` is low, as the band stores it. In the run of 5400 s,
``scorr`` left 14,613 registers and ``dprove`` then found the output raised in frame 127::

    Networks are NOT EQUIVALENT after simulation.   Time =  2657.81 sec
    Output 0 of miter "build/mutants-long/id_table_always_on/miter" was asserted in frame 127.

``formal/mutant_miter`` took that line for no answer (exit 2) and now takes it for a difference
(exit 1). The slice's inputs are free in the miter, so management commands can come in any order
and the bank's answers can be anything. The trace was not examined, so it is not known whether the
block can give that input. A random simulation of the slice and its mutated copy side by side, with
free inputs and outside the repository, found no difference in 15 of 16 runs of 20,000 cycles and in
5 runs of 3,000 once ``tag_wr_domain`` was masked, with a single reset at the start. In the 16th, the decision of a completion with
data took unknown bits at cycle 3626. Its stage-1 route flag and table enable were unknown in both
copies, so the RTL's table model did not read and the mutated one read an unknown address. That is
an effect of unknown values, which neither a two-state run nor the miter has, and not a difference
between the two designs. The miter resets at random, though. With registers starting at 0 and a
reset in about one cycle of 200, every one of 16 runs of mutant 10 and 5 of 12 runs of mutant 109
found ``cfg_rd_data`` different in the cycle after a reset::

    last reset 3368 last done 3358 DIFF cycle 3369 cfg_rd_data 0000000000000000 00000000ee0dac04

The slice clocks that register while ``rst_n`` is low, when it can take the table's output, and the
mutated tables read during reset. The next management operation reloads it, and the configuration unit takes it
only in the cycle after a slice's done, so the block's ports do not see it. Whether the miter's
trace is this case was not checked. Mutant 106 acts only
where bank 1's second write register names, between writes, a valid tag of another domain. The
slice puts there the tag that its allocator would pick next, which is free and so has its valid bit
clear, or tag 0 when no tag is free. A trial in the ``tag_pressure`` run, not kept, held slice 0's
front on output credits at four free tags while eight more reads waited. Two were admitted and the
free count stopped at 2, as in the run of reads that never wait, so no run reached an empty pool.

Not checked
-----------

* The slice draw was run once, after the last testbench change. Its survivors are those of
  ``mut-slice-final``.
* Whether the tag pool can be emptied at all is argued from the admission logic and the trial
  above, and is not proved.
* The miter's trace for slice mutant 10 was not examined. A second run of the same miter to write
  the trace was stopped after 53 minutes, still in ``dprove``. No proof covers ``tag_wr_domain`` and
  ``cfg_rd_data`` after a reset together, so slice mutants 10 and 109 have neither a test nor a
  proof.
* Neither the README's mutant figures nor the design review were brought up to date here.

Slice mutants 10 and 109, proved afterwards
-------------------------------------------

After these runs, ``formal/mutant_reach`` decided both slice survivors (``0016153``, ``ec30be3``).
The flag is an ID table word that is used where the mutant's last read of the table was not the
RTL's (*Wivenhoe-RTR verification*, Proofs, gives the reasoning). Both proofs ended with exit 0 in
8 to 10 s, and each bad case raised its flag in frame 9 (exit 1). ``scripts/prove_mutants`` on
``ec30be3`` gave ``13 passed, 0 failed`` in 1,911 s. Two facts outside the slice rest on reading the
RTL rather than on a proof: the bank stores ``tag_wr_domain`` only with a valid write, and the
configuration unit never takes ``cfg_rd_data`` in the cycles after a reset, which is where the
side-by-side simulation found the slice-level difference. The miter's trace in frame 127 was not
examined. Block mutant 106 stays open.

Later runs proved block mutant 106 and the two facts outside the slice (record ``mutant-106`` and
*Wivenhoe-RTR verification*, Proofs).
