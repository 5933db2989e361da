Block mutant 106: the ingress rule and the two halves of its proof
==================================================================

Block mutant 106 holds ``write2_valid_q`` at 1 in the domain write of tag bank 1, so the bank writes
the domain of the tag in its second write register in every cycle. The flag of
``formal/mutant_reach domain_write_always`` is high where that write would change a valid tag's
domain. Two pdr runs of that flag at the block level gave no answer, in 1800 s and in 5400 s, both
stuck at frame 15 (record ``mutants-final``).

Without the ingress rule the flag is reachable
-----------------------------------------------

A non-posted header offered while ``west1_np_ready`` is 0 takes a tag like any other, so a slice
whose ingress breaks the rule can empty its pool. Its allocator then picks tag 0, which a request
still holds, and a header that writes nothing leaves tag 0 with its own target domain in the
write registers. We ran a trial outside the repository, not kept: copies of the RTL and the
testbench, the mutation applied to bank 1 alone in one copy, and a directed case in both that
offers reads on slice 1 whenever ``west1_ready`` is 1 and bypasses the reference model. Both copies
were built with Verilator at ``-O0`` (the sign-off builds at ``-O1``, which did not finish compiling
the trial's testbench in 35 minutes) and run with seed 1.

* 300 reads were admitted with no completion. They took 256 distinct tags, and tag 0 went to read 0
  and to every read from 256 to 299. Read 299, the last writer of tag 0, targets domain 3.
* A posted write of domain 5 then passed slice 1. In the mutated copy bank 1 rewrote ``domain_q[0]``
  from 3 to 5 at edge 5472, with ``write2_valid_q`` at 0. The RTL kept 3.
* The completion for tag 0 in domain 3 left slice 1 at cycle 5503. The RTL restored it (error 0).
  The mutated copy passed it on poisoned as an unexpected completion (error 5) and logged the error.
  It was the only difference among the 302 east transfers of the two runs.

The flag is therefore reachable, about 300 edges deep, and the earlier pdr runs could never have
proved it. The same trial showed that slice 1's free count went from 256 to 468 (256 - 300, wrapped
to 9 bits), after which ``west1_np_ready`` rose again. The interface leaves the outcome of a broken
rule undefined, so this is listed as a weakness of the slice under a faulty ingress, not fixed.

Under the rule
--------------

The argument for the mutant then has two halves: a slice's header in stage 2 always finds a free
tag, and a tag that slice 1 holds free has its valid bit in bank 1 clear with no write of it on the
way.

The first half is proved by ``formal/prove_invariants tag_pool`` (*Wivenhoe-RTR verification*,
Tag pool). The second half was tried as ``formal/mutant_reach domain_write_always_pool``, the flag
counted only while ``u_slice1.pick_ok`` (stage 2 empty or a free tag found) has held at every edge.
That flag has 13,807 registers and 204,053 AND nodes in its cone. ABC's engines on it:

.. table:: Proof runs (commit ``c47096e``)

   ==========================================  =================  ==========================================
   run                                          limit              result
   ==========================================  =================  ==========================================
   ``tag_pool``, 90 invariants, 6 jobs          600 s a bit        all proved, 4 min 6 s
   ``tag_pool`` without the ingress rule        600 s a bit        89 proved, the front's count (bit 2) not
                                                                   inductive, exit 1, 3 min 48 s
   ``domain_write_always_pool``, pdr            10,800 s           no answer, still at frame 15
   the same, ``&gla`` abstraction then pdr      1,500 s and none   543 registers kept; pdr found the flag
                                                                   raised in frame 51 of the abstraction
   the same, ``bmc3`` on the whole model        5,400 s            flag not raised up to frame 58
   the same, ``&scorr`` then pdr                7,200 s            no answer, still at frame 11
   ==========================================  =================  ==========================================

The abstraction's counterexample was not confirmed by the bounded check of the whole model, so it
comes from the registers that the abstraction left free.

The block half
--------------

A flag restricted to one tag (tag 77, a copy of the reach patch outside the repository) did not help
pdr either: it was still at frame 9 after 1,459 s, with its clause sets growing, and we stopped it.
What the flag needs is an invariant over every way a tag reaches slice 1's bitmap as free, so we
wrote it out as ``formal/properties/tag_owner.sv`` and prove it bit by bit with
``formal/prove_invariants``, as the tag pool. It counts the holders of one watched tag (an
allocation in stages 3 and 4, the write on its way, the valid bit, and the result and free registers
of a last completion that found the entry in any slice), ties every bank read and result to the
header that asked for it, bounds the age at which each holder can exist during a pending flush, and
follows the writer of a valid tag through the positions that keep their last header (*Wivenhoe-RTR
verification*, Tag owner).

.. table:: Tag owner runs (12 jobs, 600 s a bit)

   =====================================  ========  =============================================
   run                                    commit    result
   =====================================  ========  =============================================
   first set, inputs undriven             none      the block's reset differed per use, as each
                                                    undriven input became a free value of its own;
                                                    inputs made ports of the proof module
   192 invariants                         none      188 proved; the writer-copy bits not
                                                    inductive, since a new header in stage 3 or 4
                                                    was not yet tied to a different header
   198 invariants, six of them added      none      all proved, 1 min 48 s
   the same without the pick rule         8eab6b6   188 proved, 10 not inductive, exit 1,
                                                    1 min 52 s
   ``scripts/prove_mutants``, 4 jobs      241e6bd   proved in 188 s; without the pick rule
                                                    exit 1 in 191 s; all 22 proofs passed
   =====================================  ========  =============================================

The first three rows were runs of the working tree before ``8eab6b6``, the third with the same
invariants as that commit. The six invariants added say that a header that has just entered stage 3
or 4 is not yet in the next position, and that the writer's copies run back from the second write
register without a gap.

To see that the assumptions leave the proof something to say, a bounded run of the same model
(``bmc3``, outside the script and not kept) looked for an edge after the first reset at which every
assumption had held and slice 1's decision register held a write of the watched tag. It found one
12 edges in (36 s).

With both halves proved, the mutant never acts under the ingress rule and changes no output.

The two facts behind slice mutants 10 and 109
---------------------------------------------

The same script now also proves the two facts outside the slice that the flags of slice mutants 10
and 109 rested on (*Wivenhoe-RTR verification*, Proofs). ``bank_domain`` runs two tag banks side by
side, the second taking another write domain at every edge without a write, and all 30 invariants
were proved in 15 s, after one was added (an early read is never a last completion's, without which
the valid bits and the slot-B hit were not inductive). With the other domain taken at every edge
(``PROOF_DOMAIN_UNGATED``) the write register's domain is not inductive, exit 1. ``read_data_fresh``
proves at the block, with 9 invariants, that the configuration unit reads ``cfg_rd_data`` only after
every slice has loaded it outside reset. Read already in Execute (``PROOF_TAKEN_AT_EXECUTE``), the
last bit is not inductive, exit 1.

No testbench case was added. The runs known to reach the mutant break the ingress rule, whose
outcome the interface leaves undefined, so a case could only pin down one undefined behaviour.
