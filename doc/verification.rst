===========================
Wivenhoe-RTR verification
===========================

The top-level testbench (``tb/wivenhoe_rtr_tb.sv``, top ``wivenhoe_rtr_tb``) drives one instance of
``wivenhoe_rtr`` (``dut``) only through its ports and checks every decision against a reference model
(``tb/rtr_ref_model.sv``). Both were written from the *Wivenhoe-RTR interface* and not from the RTL.
A run is chosen with ``+test=NAME`` and takes its clock period from ``+period_ns``. It ends with
``BENCH PASS`` as its last line and exit status 0, or stops at the first mismatch with ``BENCH FAIL``,
the reason and ``$fatal``, which gives a non-zero exit status.

How the testbench works
=======================

Every input of the router changes at the falling edge of ``clk``, and everything is sampled at the
rising edge, before the router's registers change. So a transfer is seen at exactly the edge at which
the router takes it, and nothing in the testbench races with the design.

A slice keeps the order of its headers, so each east port has its own in-order scoreboard. When a
header is taken on west port N, the model works out its decision and keeps it in slice N's queue.
When a decision leaves east port N, the model compares all 174 bits with the head of that queue,
check bits included. It also decodes the decision's own SEC-DED field, so a wrong check field is
reported as such.

The model does not predict which proxy tag a slice will take. For a cross-domain non-posted request it
reads the tag from the decision, checks that it is below TAGS, that T9 and T8 are clear and that the
tag is not already outstanding in that slice, and then records the bank entry that the completion must
restore. A completion is judged against the bank state at the edge of its bank read. An expected last
completion frees its tag in the model when the completion is taken, which is earlier than in the
router. A router that frees a tag too early, or twice, is therefore caught when it hands the tag out
again.

A completion's bank read may come at any edge from the one after the header was taken to the third
edge before its decision is loaded into the east register (edges 1 to 5 of a header that was not
held), and the model does not predict which. It judges the completion by the valid bit at the first
edge of that window. Reads of one tag from one slice reach the bank in the order of their grants, so
the window begins after the read of the previous completion of that tag from the same slice. Of two
last completions of one tag that two slices hand over at the same edge only one can hit, so the
second one's window begins after the first one's read when that read cleared the bit. If the valid
bit changes inside the window, or a later slice hands over a last completion of the same tag at the
same edge, the model accepts either outcome. It then takes as the read edge the earliest edge of the
window that gives the outcome seen, and a last completion that hit clears the valid bit at the edge
after it. Once a slice's ``east_ready`` has been low, the load edge no longer tells when its
decisions left the front, and the model drops the order for that slice.

A second tag flush step is judged by the edges A and B that take the last beats of the two steps.
It answers NOT_READY unless B is at least A + 8 and at least A + flush_delay. It must answer
CANCELLED when a free of the tag passed the free crossbar from A + 1 to B, or when a request's bank
write landed from A + 2 to B + 7. The second range holds every request whose allocation (its edge 3)
came from A − 3 to B + 2, which the band's write cancel or the armed tag in the owner's allocator
must catch. Otherwise the step must answer OK and free the tag, unless a
request's allocation lands at the free's edge B + 3, which keeps the tag. A request allocated up to
B + 2 can still be inside its slice when the response comes, so while the owner slice holds a
non-posted header taken before B, the model accepts either answer and judges it once the last such
header has left. A header that holds no proxy tag (a local read) can take and release the armed tag
without a trace at the ports, so once one of them was allocated from A + 3 to B + 2 the model
accepts CANCELLED as well.

TAGS is set once, as a localparam of the testbench. After every reset the free count read over the
management port must equal it, so a router built with another value fails at once.

Table and register changes under traffic
----------------------------------------

A management write changes the model at the edge that takes the command's last beat. The router may
apply it a few cycles later, up to the edge of its response. For a header whose life (from the west
edge to the east register) overlaps such a window, the model tries both the old and the new value and
accepts either. It also records which one was used, and the edge at which the header read the table
(six edges before its decision reached the east register while ``east_ready`` stays high). Every
change must then show one switch edge, the same in all four slices. Before it every reader uses the
old value and after it every reader uses the new one. A header that reads the table after the response
and still uses the old value fails, because the response may only come after the write has landed.

Traffic and the device model
----------------------------

Each slice has its own ingress model with separate queues for non-posted requests and for posted
requests and completions. It offers a non-posted request only in a cycle in which ``westN_ready`` and
``westN_np_ready`` are both high. The testbench checks that it never breaks this rule itself.

A device model answers every non-posted request that was routed without an error. It sends its
completions on the west port of the slice that serves the destination port, in the target domain,
with a delay of 40 to 160 cycles (500 to 700 in the tag pressure run). Reads are split into two or
three completions in 20% of cases. 2% of answers carry UR or CA status without data.

The tables are filled at the start of every run from a seeded plan that covers every entry of both
tables in all eight domains. The plan includes window bases below and above 4 GB and one window that
crosses 4 GB, segment shifts from 12 to 40, invalid entries, cleared mask bits, small limits,
translations that cross 4 GB and ID entries that lead into other domains with and without the cross
bit. The workload mix per offered header is:

.. list-table::
   :header-rows: 1
   :widths: 40 15

   * - Header
     - Share
   * - memory write (3DW or 4DW)
     - 40%
   * - memory read, 5% of them locked
     - 28%
   * - message (40% ID routed)
     - 6%
   * - configuration request
     - 5%
   * - IO request
     - 3%
   * - AtomicOp
     - 3%

A quarter of the memory requests is aimed at a segment that leads into another domain, and 2% of the
addresses and buses miss their window. The completions come on top of this mix.

Runs
====

Every run programs the tables and domains over the management port, waits out the quiet time, runs its
cases, lets all traffic drain and then reads the free count of every slice, which must be TAGS again.
Each test starts from an initial block of its own, so that the simulator compiles it as a function
of its own and the build stays short.

.. list-table::
   :header-rows: 1
   :widths: 14 60 10 10

   * - ``+test=``
     - What it checks
     - Decisions
     - Wall time
   * - ``workload``
     - All four slices at one header per cycle with the mix above, ``east_ready`` high. Measures the
       throughput of the lowest slice over a window of 6000 cycles and the longest latency of a
       header that met no bank conflict. The error logs are compared at the end. Before the traffic,
       ten lone headers per slice (writes, local and cross-domain reads, configuration requests and
       messages) find an empty pipeline and must take exactly eight edges.
     - 30239
     - 2.4 s
   * - ``backpressure``
     - ``east_ready`` toggling at a different duty cycle per slice, ``np_space`` and
       ``mgmt_rsp_ready`` toggling, order and no loss. With ``east_ready`` low for 200 cycles
       ``westN_ready`` must fall. A full output queue must then drain at one decision per cycle
       (32 in 8 cycles) while ``np_space`` is low, and ``np_ready`` must be low. At the end
       ``np_space`` falls behind local reads queued at a blocked east port and again behind reads
       flowing at one per cycle. The reads at the queue heads must leave while ``np_space`` stays
       low, posted writes behind them must pass, and no slice may give more than NP_RESERVE (20)
       non-posted decisions after the fall (11 blocked and 9 flowing were seen). The bound was seen to
       fail (27 per slice) on a copy of the RTL whose output queue was deepened to 24 entries. It
       cannot see ``np_ready`` ignoring ``np_space``, because no read is offered after the fall, and
       such a copy stops the run earlier at the per-cycle ``np_ready`` check.
     - 11830
     - 1.4 s
   * - ``mgmt_live``
     - An address entry, an ID entry and two domain control registers rewritten 60 times while 60% of
       the traffic uses them, with table reads in between. At least 20 changes must be seen both old
       and new (148 were). Enable and both ports of every domain are changed in one write while all
       slices send that domain's messages and window misses, and each header must see all of the write
       or none of it. It also checks the refused commands (opcode 06, a short and a long write, a long
       read, segment shifts 11 and 41) followed by read-backs that prove that nothing changed, and a
       change of segment shift and window base of a live domain.
     - 12974
     - 1.4 s
   * - ``reset``
     - A reset in mid-traffic with a table write on its way. During reset every port is idle. A
       header on each slice and a management beat, offered from the last reset cycle, must be taken at
       the first edge after reset. A quiet-time write in that first command reloads the timer. The
       sensor sequencer must convert within its reset interval. The tables are programmed again, and a
       completion of a tag that was outstanding before the reset must come out unexpected. Every
       slice's error log is read after the reset in mid-traffic, and again after a quiet reset that
       follows a window miss in every slice, when it must read clear. Last, a reset comes while every
       bank has booked reads and refused requests waiting, and again while the bank writes of
       cross-domain reads pass the band's write registers. A header on each slice offered in the
       first cycle after it must be taken then and nothing from before it may come out. After the
       quiet time the pool must be full, and the late last completions of the held reads and a
       completion for every index of every owner must all be unexpected.
     - 9640
     - 2.5 s
   * - ``errors``
     - Single-bit (2%) and double-bit (1%) header errors, EP set, unsupported types, window misses,
       invalid entries, mask and limit failures, a disabled domain, stray completions, and the error
       logs before and after a clear. Unexpected completions against a live tag: another slice named
       in the function, T9 set, T8 set, a clear valid bit, another domain using its own proxy ID and
       the live index (and an index at TAGS when TAGS is below 256). The real completion must still
       restore afterwards. Table words read back with their check bits.
     - 14148
     - 1.4 s
   * - ``tag_pressure``
     - 768 cross-domain reads from port 0 to a device on port 1 of the same slice, whose completions
       return 500 to 700 cycles later on the same west port, with posted writes mixed in. The pool
       must run dry (``np_ready`` low for at least 100 cycles, 503 seen), posted headers and
       completions must pass meanwhile (503 taken), and every header must come out in order. Then
       every tag of every bank is written and answered from another domain, through another slice
       and twice, all but NP_MARGIN tags of every slice are held at once, new reads must wrap past
       the held tags, and one tag per index is flushed while the other banks' tags of that index are
       answered. Cross-domain reads offered back to back with no completion must stop after exactly
       TAGS − 2 in slice 0.
     - 14720
     - 1.8 s
   * - ``banks``
     - Completions of slices 1 and 2 on bank 0 in one cycle with slice 1's next completion on bank 3
       one to four cycles later, and four completions for one bank in one cycle, then one per bank.
       Shared reads in 40 cases and bit-2 neighbours in 128 (section Shared bank reads). A flush
       free, a local release and four last completions aimed at one bitmap in 21 timings, each
       followed by a full pool. A bank read of the word that the owner writes at the same edge, swept
       over 14 offsets, in which both halves must restore (14 of 14 reached the same word). Bursts at
       one bank from every slice that mix split completions of held tags, stray completions,
       completions with another domain's proxy ID and local reads. The early read cases (section
       Early bank reads). Then random traffic with 80% of the memory requests crossing domains.
     - 11750
     - 2.3 s
   * - ``window``
     - The read window's cases (section Read window): rounds that fill a bank's edges, duplicate
       last completions 0 to 5 cycles apart, a shared read at every edge of the window, a sharer
       beside other requests, a read at the last edge of its window next to a write of its word, and
       an ID-routed completion beside proxy completions. Then random traffic with 80% of the memory
       requests crossing domains.
     - 10115
     - 1.9 s
   * - ``completions``
     - Split completions that keep the tag (free count unchanged after the first parts), the
       2-byte read at ...3F, byte count 0 with length 0 and with length 512, UR and CA, completions
       without data. Late completions after a first flush step, after a full flush and after a double
       flush. NOT_READY and BUSY answers, and the free count at each step. Second flush steps around
       the delay and the eight-cycle floor, two last completions of one tag 0 to 4 cycles apart, and a
       flush against the tag's own last completion and against the next request on a free tag.
       Completions without data (SC, UR, CA) pass through every slice while the ID entry of the
       domain's proxy bus is invalid or leads into another domain, and must restore.
     - 10401
     - 1.4 s
   * - ``flush``
     - A tag that is free at the first flush step is taken by a cross-domain read whose allocation
       lands 9 edges before to 4 edges after the edge B that takes the second step. The second step
       comes 12 edges after the first, and again 8 edges after it, with allocations from the edge
       after the first step on. Then a local read takes the tag. Foreign flushes follow, and last a
       last completion whose bank read lands at every edge of its window around the first step.
       Described below.
     - 7512
     - 2.0 s
   * - ``translate``
     - Translations from 3DW to 4DW and from 4DW to 3DW, onto both sides of 4 GB and across the
       64-bit wrap, 4DW headers below 4 GB. Configuration requests with bus rewrite, Type 1 to
       Type 0, cross allowed and refused. Messages of every routing code. A completion for every
       slice's proxy ID.
     - 14184
     - 1.7 s
   * - ``sensor``
     - The first conversion after reset, codes and alarm against the threshold (below, equal, above),
       conversions exactly one interval apart, trim as the sensor receives it, no conversion while
       disabled, the sensor status read, and ``east_thermal_trip`` rising and falling exactly three
       edges after the sensor's trip, also through a reset.
     - 0
     - 0.2 s

The decisions and wall times are those that the runs printed in the sign-off's bench run
``bench-top-5`` (testbench of ``326c9ac``, RTL of ``b61c63e``, Verilator 5.046 on one thread per
run). The wall times add up to 20.2 s, and the bench check took 252 s with the build.

Read window
-----------

A bank makes one read per edge, and a completion's read may come at any edge from 1 to 5 of its
header. Each bank books its reads earliest deadline first, and it grants a request when the usable
edges up to the request's deadline exceed the reads still waiting plus the request's rank
(*Wivenhoe-RTR specification*, section "Tag path"). The ``window`` run aims at these rules. Its
figures, and the lost cycles of the shared and early read cases of the ``banks`` run, were worked from
the specification and not from the RTL.

A case plans a few rounds of headers for each slice and sends them back to back from one edge, so
that the r-th header of every slice is taken at the same edge. It names the rounds whose headers
must take exactly eight edges and the number of cycles that the four slices lose in all. To place a
completion's read at a chosen edge, the run holds six reads of the bank and sends part completions
of them (fills) in the rounds before, which take the bank's earlier edges. The bank is idle before
the first round, so one completion of that round can be read early at its edge 1. The scoreboard
checks the restored requester ID, tag and port of every completion, and the owner's free count is
read after every case.

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - Case
     - Sent
     - Must hold
   * - Rounds that fill the window (20 cases)
     - Part completions for one bank through three slices in one cycle and three in the next, then
       four and three, three and four, four and four, and three and three with a corrected
       single-bit error in every header of the first round, for every bank
     - Three and three lose no cycle, since six reads fit edges 1 to 6 of the first round. Four and
       three, and three and four, lose exactly one cycle. Four and four lose three, because two
       requests of the second cycle are refused and one of them again. The corrected round loses one,
       because an early read serves only a header that needed no correction.
   * - Duplicate last completions (22 cases)
     - A last completion L and a duplicate D without data 0 to 5 cycles later, through one slice or
       two, alone or behind four fills that put L's read at its edge 4
     - Exactly one of the two restores and frees, and the other is unexpected and poisoned to the
       error port of its domain (D when the two are apart). Alone, nothing is lost. Behind the fills
       on one slice D is refused while L's read is due, so the round loses two cycles with D one
       cycle behind L, one with D two cycles behind and none from three. On two slices the reads are
       not ordered and nothing is lost.
   * - Shared reads at every edge (20 cases)
     - A part completion N read at its edge 1 to 5, four more parts, the last completion L and a
       duplicate D, all through one slice. Then N, up to three parts, L and D, with N at edge 1, 2 or
       3 and no part, at edge 4 with no part to two parts, and at edge 5 with no part to three parts
     - The parts that come while N's read is due share it, and in the first ten cases nothing is
       lost. L restores and frees, and D is unexpected. In the others L joins N's read, and D may not
       share a read that L joined, so D is refused until that read has been made. That loses one cycle
       with N at edge 4 and no part before L, two with N at edge 5 and no part, one with N at edge 5
       and one part, and none otherwise.
   * - A sharer beside other requests (16 cases)
     - N read at its edge 3 behind fills, and its next part P, which shares N's read in the cycle in
       which two or three other slices ask the same bank
     - P is never held. Beside two requests nothing is lost, wherever P stands in the arbiter's
       rotating order. Beside three, a round loses at most one cycle, since the last of them in the
       order has rank 3 when P is ahead of it.
   * - A write at the window's end (4 cases)
     - Slice 0 takes a last completion C of the even tag of a bank-2 word at edge t, and slice 2
       allocated the odd tag of the word in cycle t − 1, so that its write lands at t + 5. Two
       completions for bank 2 at t − 2 and four at t − 1 take edges t − 1 to t + 4.
     - C counts three usable edges against three waiting reads and is refused once, so exactly one
       cycle is lost, and its read comes at t + 6, after the write. C restores its own requester
       exactly, and so does the odd tag's completion after it.
   * - An ID-routed completion (16 cases)
     - An ID-routed completion whose function number names the bank, beside three proxy completions
       for that bank in one cycle and three more in the next. Its requester bus is no domain's proxy
       bus.
     - It may not ask early, so the early edge goes to a proxy completion and nothing is lost.

The trials of each case move the slices and the start of the rounds against the arbiter's rotating
order. In ``bench-top-5`` 5 of the 8 rounds of a sharer beside three requests lost a cycle. The
``flush`` run adds a last completion read at every edge of its window around a first flush step
(section Flush window).

Shared bank reads
-----------------

A completion shares a read of the same tag that is still due when it comes from the same slice in
the same domain and no last completion made or joined that read. The sharer needs no edge of its own
and is granted at once, but it still counts in the rank of the requests behind it. The ``banks`` run
checks this with two slices, X and Y, that send completions of two held tags of one bank (T through
X, U through Y) in the same cycles. The next completion of a tag from the same slice shares that
tag's read, and the other slice's completion takes an edge of its own.

Each case runs eight times, twice for every bank, with the owner's own slice as X in one of the two
and the next slice in the other, 40 cases in all. Each header must be taken at its planned edge, the
scoreboard checks the restored ID, tag and port of every completion, and the owner's free count must
be TAGS afterwards.

The bit-2 neighbours take 16 reads of one bank into one domain, which hold 16 tags in a row and so
at least four pairs led by a tag with bit 2 clear and four led by one with bit 2 set. The case runs
32 times for every bank: with every slice as X and the next one as Y, from each of the four phases
of the arbiter's rotating order, and with the pairs led by either value of bit 2. The testbench also
checks each restored requester, tag and port against the request itself.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Case
     - Sent through X and Y, cycle by cycle
     - Must hold
   * - Split completions
     - Two to four rounds of split completions of T and U, then their last completions
     - Every header takes exactly 8 edges. Each tag is freed by its last completion.
   * - Last sharer
     - Split completions, last completions, then a duplicate last of T through X and one cycle later a
       duplicate last of U through Y
     - Every header takes exactly 8 edges. The duplicates are unexpected and poisoned to the error
       port of their domain.
   * - Booked last
     - Split completions of U through X and of T through Y, last completions of T through X and of U
       through Y, then a duplicate last of each tag through the same slice
     - The first two pairs take 8 edges. The split pair keeps the early read from the last pair, so
       one of the last completions is granted and waits a cycle for its edge. Its duplicate may not
       share that read and is refused once, until the read has been made, so the duplicates lose
       exactly one cycle between them. Both are unexpected.
   * - Other slice
     - Split completions, then the next ones swapped between X and Y
     - The first pair takes 8 edges. All restore and keep their tags.
   * - Other domain
     - Split completions, then completions with another domain's proxy ID and the same tag
     - The first pair takes 8 edges. The second pair is unexpected and poisoned, and the real last
       completions restore afterwards.
   * - Bit-2 neighbours
     - Split completions of two other tags, then of T through X and U through Y, then of T' and U',
       which differ from T and U in bit 2 alone and come while the reads of T and U are due
     - Every header takes 8 edges, since the six reads fit edges 1 to 6 of the first round. T' and
       U' may not share, and every completion restores its own request.

In release 1.0 each of these checks was seen to fail on a copy of the bank built outside the
repository: with no sharing, the split-completion and last-sharer cases reported a held front, and
with sharing behind a last completion, across slices or across domains, the scoreboard reported a
wrongly restored or unexpected completion.

Flush window
------------

A first flush step (last beat at edge A) clears the tag's valid bit at A + 2 and arms the tag in
the owner's allocator at A + 3. A second step (last beat at B) frees the tag at B + 3 only if no free
or write of the tag reached the band after the first step and the allocator has not handed the tag
out since it was armed. Before this rule the band's write cancel alone guarded the second step, and a
request allocated from B − 4 to B + 2 had its write land after B. The second step then freed the tag
that the request held, the next request of the slice could get it too, and the first request's
completion was restored to the second requester.

The ``flush`` run aims a cross-domain read at that window. It first sends a read on the owner slice
and completes it, so that the allocator, which searches round-robin from the tag after the last one
it handed out, gives the next tag to the next non-posted header. That tag is flushed while free, and
the read that takes it is placed so that its allocation lands at every edge from B − 9 to B + 4, the
edge being read back from its decision (five edges before the decision reaches the east register).
For each case:

* The read must get the flushed tag.
* The second step must answer CANCELLED for an allocation up to B + 2 and OK from B + 3 on.
* The owner's free count must read TAGS − 1 while the read holds the tag.
* 255 local reads then walk the allocator once round, so that the next cross-domain read of the
  slice would get the flushed tag if the second step had freed it. It must get another one.
* Both reads' last completions must restore their own requester ID, tag (T9, T8 and Tag[7:0]) and
  source port, and the pool must be full afterwards.

The cases run twice, with the second step 12 edges after the first (allocations from A + 3) and
with the second step at the earliest edge that the port takes and the flush accepts, which is
A + 8 (allocations from A + 1). A third series takes the flushed tag with a local read, which
releases it two edges later, with allocations from A + 1 to B + 4 and the second step at A + 12.
The allocator's hand-out disarms the tag all the same, so the second step must answer CANCELLED for
an allocation from A + 3 to B + 2 and OK otherwise, and the pool must be full afterwards. The run
fails unless every offset of every series was reached.

The last series aims the tag's own last completion at the first step. Behind fills (section Read
window) the completion is read at each edge 1 to 5 of its header, and the first step is placed so
that the read comes from A − 1 to A + 3, 25 placements in all. A read at A + 1 or earlier still finds
the valid bit set, so the completion must restore its own requester and free the tag, and its free
must make the second step at A + 8 answer CANCELLED. A read at A + 2 or later must find the bit
cleared, the completion must be unexpected, and the second step must answer OK. The run fails unless
it reached every placement.

On the RTL before the flush arming (``26be294``) the run fails at the first case in the window, an
allocation at B − 4, where the model expected CANCELLED and the second step answered OK. Each of the
run's own checks was also seen to fail there on its own, with the checks before it switched off in a
copy of the testbench outside the repository: the answer, the free count (256 instead of 255), the
next read getting the same tag, and the completion restored to another requester. With all of them
reporting instead of stopping, the cases from B − 4 to B + 2 failed in both series and those at
B − 9 to B − 5, B + 3 and B + 4 passed. The local-read series, run first in another copy of the
testbench, failed on that RTL at its first case in the window, an allocation at A + 3 that was
answered OK. Every case passed on the RTL with flush arming (``7c3c496``), on the RTL with the early
read as well (``ab81c63``), and with the read window in ``bench-top-5``, which also passed the last
series. The first step answers without waiting for the slices, so the port still takes a second step
4 edges after the first, which answers NOT_READY.

Early bank reads
----------------

A bank also reads early for a header still in a slice's west port register. The header's raw bits must
say completion with T9 and T8 clear, and its raw requester bus must equal the proxy bus of an enabled
domain. The bank and index are those that its raw fields name. The read comes at the edge that takes
the header into stage 1 (its edge 1). A bank grants one early read per edge, by the rule of the
*Wivenhoe-RTR specification* (section Tag path, "Early read"), only at an edge that no due read and no
request of that cycle can use. The read serves the header only if the header enters stage 1 at that
edge as a tag request that needed no correction, and a read that serves nothing changes nothing. A
served request needs no edge of its own and sees the bank as it stands after its edge 1, and the clear
of a served last completion applies to every later read. So a lone completion is read at its edge 1.

The ``banks`` run plays these cases from one edge, with the held reads' tags chosen by the run and the
scoreboard checking every restored ID, tag and port. Every header must be taken at its planned edge.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Case
     - Sent
     - Must hold
   * - Three in one cycle
     - Completions (last ones, or not) of three tags of one bank through three slices at one edge,
       for every bank
     - Every header takes 8 edges.
   * - Four in one cycle
     - The same through all four slices
     - Every header takes 8 edges. One is read early and the other three fit the rest of the window.
   * - Three behind a served one
     - A completion through one slice, read early, and one edge later completions of three other tags
       of the same bank through the other three slices, for every bank and every first slice
     - Every header takes 8 edges. The first one's stage-1 request was served, so it leaves the next
       edge free and one of the three is read early.
   * - Two and two
     - Completions of two tags through two slices, and of two more tags through the other two slices
       one edge later
     - Every header takes 8 edges.
   * - Serves nothing
     - A completion that is not a proxy completion (function bit 2 set, or another device) naming a
       live tag, or a proxy completion with a single-bit error in its tag, domain or function field,
       so that the raw bits name another tag (the other half of the word), domain or bank. The live
       tag's own last completion follows one edge later through another slice.
     - Every header takes 8 edges. The corrected completion restores its own tag, and the live tag
       named by the raw bits is still valid and restores.
   * - Duplicate
     - A last completion, and a duplicate without data through another slice 0 to 3 cycles later
     - Every header takes 8 edges. Exactly one restores and the other is unexpected, the later one
       when they are apart, and the pool is full afterwards.
   * - Write of the word
     - A completion of the even tag of a word, taken so that its early read falls 3 edges before to 3
       edges after the edge at which the owner's new request writes the odd tag of the word
     - The read takes 8 edges and restores, also when the write keeps it from the early read.
       A read at the write's edge gets a corrupted word from the SRAM model.
   * - Split completions
     - Three split completions and the last one of one read through one slice, then a duplicate
     - Every header takes 8 edges, the split ones keep the tag, the last frees it and the duplicate
       is unexpected.

The cases were written before the RTL with the early read existed. On the RTL of ``7c3c496``,
which has none, the ``banks`` run fails at the first case (a front held for the third completion).
With every latency and lost-cycle requirement of these cases removed in a copy of the testbench,
all of them pass there, so their entries, outcomes and free counts hold without the early read.
In release 1.0 every case passed on the RTL with the early read (``ab81c63``), and each case was
also run alone against copies of that RTL with a fault, each failing on at least one copy. The
faults below are those of release 1.0, whose banks had two read slots (A and B) per request cycle.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Fault in the copy
     - Cases that failed
   * - the arbiter does not know which requests the early read served, so they still compete for
       slot A and B
     - three and four in one cycle, two and two
   * - an early grant while a stage-1 request of the bank waits
     - two and two, serves nothing
   * - the slice marks its request as served early without comparing the raw tag, owner and domain
       with the corrected ones
     - serves nothing (tag)
   * - the same, with early requests for every header that looks like a completion (no proxy ID
       test)
     - serves nothing (tag, domain)
   * - a compare of the tag alone, and a bank that serves a stage-1 request for another bank
     - serves nothing (function bit)
   * - no proxy ID test, and an early read that hits clears the valid bit whenever its slice's
       stage-1 header is a last completion
     - serves nothing (both not a proxy completion, tag)
   * - the clear of an early-served last completion one edge late
     - duplicate 0 and 1 cycles later, split completions
   * - no clear for an early-served last completion
     - duplicate 0 to 3 cycles later, split completions
   * - an early read at the edge at which a write lands on its word
     - write of the word, at that edge
   * - the next header of a slice takes a slot-A read of a last completion of the same entry
     - none of these, but the shared-read case with a last sharer in the full run

The domain, function-bit and not-a-proxy cases needed two faults on that RTL, because it asked early
only for a raw proxy ID of the raw domain and served a request only in the bank that granted the
early read. In the ``completions`` run a lone last completion taken at the edge of the first flush
step is read early, before the clear, so it restores and cancels the flush.

Checks in every run
-------------------

* Every decision matches the model bit for bit, in order, and none is missing at the end.
* No decision reaches the east register earlier than eight edges after its header was taken.
* A valid on the east port or the management response port is never dropped, and its data never
  changes, before the transfer.
* After every edge that samples ``rst_n`` low, every ready, valid and sensor output is 0. In the first
  cycle after reset ``westN_ready`` and ``mgmt_ready`` are 1.
* ``westN_np_ready`` stays 0 for 512 cycles after reset and is 1 within five edges after that (while
  ``np_space`` is high and tags are free). It is 0 in the cycle after ``np_space`` was sampled low.
* ``mgmt_ready`` is 0 while a command is pending. Every response has two beats, the opcode and zeros
  in beat 0, and ``mgmt_rsp_last`` on beat 1 alone.
* No control output is unknown after reset. This only means something in a four-state simulator.
* Every management response matches the model: status, table words with their check bits, domain
  registers in the write layout, first error, next-error mask, correctable count and free count.
* A watchdog stops every run after a fixed number of cycles, and after 4000 cycles without a decision
  while headers are inside.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 35 15 15

   * - Figure
     - Target
     - Measured
   * - ``slice_mheaders_per_s`` (lowest slice)
     - 1100 or more
     - 1100.1
   * - ``latency_cycles``
     - 8
     - 8

The throughput is the number of decisions that leave the slice in a window of 6000 cycles of
sustained traffic, divided by the window's simulated time, in millions per second. At 0.909 ns one
decision per cycle is 1100.1, and every lost cycle takes 0.18 off, so a slice meets the target only
if it loses no cycle in the window. The testbench prints the lowest slice's rate cut to one decimal,
never rounded up. It used to print a whole number, which turned 1099.9 into 1100 and hid a lost
cycle. The sign-off reads the figure as a decimal number.

Both figures are those of the sign-off's bench run ``bench-top-5``, in which every slice made 6000
decisions in the window. The same workload at seeds 1 to 16 (``scripts/workload_seeds`` on the RTL
of ``b61c63e``, run ``seeds-1``) gave 6000 decisions on every slice at every seed, so no cycle was
lost. Release 1.0 lost ten cycles over those seeds and two on slice 2 at seed 1 (1099.7), because a
completion's bank read had to come at edge 1, 2 or 3 of its header (record *Throughput with the read
window*). The seeds other than 1 are not part of the sign-off.

The latency is counted from the edge that takes a header on the west port to the edge that loads its
decision into the east port register. The figure is the longest such latency among headers that met
no bank conflict. A completion counts as conflicting when another completion asked for its bank within
three edges, or when its owner wrote the same bank word shortly before. Every header that its slice
took up to twelve edges later is left out.

What is not checked
===================

Some errors cannot be caused from the ports, so their paths are not exercised by the testbench:

* Table entries always carry correct check bits, because the management port computes them. ADDR_ECC,
  ID_ECC and the correctable count of table reads are never reached. Only the check bits that the
  management port writes are checked, by reading table words back.
* A tag entry is written by the router itself, so its parity is always good and TAG_PARITY is never
  reached.
* With TAGS at 256 an 8-bit tag index can never be at or above TAGS. That case runs only with a
  smaller TAGS.
* The syndrome in the first-error log is compared only for HEADER_ECC, the only code whose syndrome
  the testbench can cause.

Some outcomes are left open by the interface, or are only bounded:

* The ports of an error decision for a domain whose control register has not been written since reset
  are not compared. The decision must still be poisoned and carry the header as received.
* ``westN_np_ready`` is checked against the quiet timer and ``np_space``. The free-count term is only
  checked indirectly, because a slice that admits a request without a free tag hands out a duplicate
  tag, which the model catches.
* After a quiet-time write the rise of ``np_ready`` is only bounded, between the command edge plus the
  written value and the response edge plus the value.
* Near a sensor configuration write, the alarm, enable and trim checks are skipped for the conversion
  that was already running.
* The next-error mask is taken as one bit per error code, bit n for code n. The sensor status bit
  "valid seen" is taken as set from the first conversion after reset until the next reset.
* The shared-read cases hold for every order in which the arbiter takes the two slices. A read that
  a write on its word pushes to a later edge, followed by a sharer, is not aimed at. In the
  other-slice and other-domain cases only the outcome is checked, not which front holds.
* The case of five frees into one bitmap sends four last completions of the owner's tags through the
  four slices in one cycle, beside a local release and a flush free, in 21 timings. With the read
  window the four can restore in the same cycle, but how many of the timings brought all six frees to
  one edge was not counted for release 1.1. No free is dropped, because the pool is full again after
  each timing.
* The latency figure depends on the rule above for bank conflicts, which is read from the ports and
  can miss a conflict of another kind.
* The eight-cycle floor between the flush steps can be probed only while the port takes a second
  step earlier than that. The completions run requires NOT_READY at 7 edges and OK at 8 only if it
  reached them, and prints the earliest gap it reached (6 edges).
* When several headers ask one bank for an early read at one edge, the bank may serve any of them.
  The early read cases hold for every choice, and where two completions of one tag meet in one
  cycle they only require that exactly one restores. A raw function field that names another bank
  is sent at a bank whose tag of that index is not held, so a wrong clear there cannot be seen.
* A local read that takes and releases a flushed tag leaves no trace at the ports, so in random
  traffic the model accepts CANCELLED as well as OK once a header without a proxy tag was allocated
  in the owner slice between A + 3 and B + 2. The ``flush`` run places such a read itself and
  checks the answer exactly.

Some weaknesses of the testbench itself are known:

* A copy of the RTL that leaves the request bits of the band's delay lines, or the bank write
  registers, without reset was not caught by any case.
* The reference model does not order reads of one tag from two slices, except that of two last
  completions handed over at one edge only one may hit. In random traffic it therefore accepts a
  second restore of a tag through another slice when the second one's window begins before the first
  one's clear. Only the directed cases (duplicate last completions on two slices in the ``window``
  run, and the early read duplicates in the ``banks`` run) check a double restore across slices.
* The case of a sharer beside three requests only bounds the lost cycles of each round (0 or 1),
  instead of giving the exact figure for each round.

The testbench never drives ``scan_en`` and does not look at ``scan_out``. Scan is checked by its own
shift simulation. Clock gating cannot be seen at the ports beyond its effect on reset, which the reset
checks cover.

Mutants
=======

Release 1.1's draws
-------------------

Sign-off drew new mutants from the release 1.1 RTL (runs ``func-slice-1`` and ``func-top-1``,
``signoff run --only lock,design,bench,mutants,coverage`` on the RTL of ``b61c63e`` and the
testbench of ``326c9ac``). The slice caught 28 of 30 over all modules and 17 of 20 in control logic,
the block 29 of 30 and 18 of 20, with one more of the block's proved equivalent by sign-off itself
(bit 25 of a delay line's load, an OR with a zero). Both meet the specification's 85% and 70%.
Twelve of the block's draws fell in the new read order and delay lines, and all twelve were caught
(by the runs ``tag_pressure``, ``errors``, ``backpressure``, ``translate``, ``mgmt_live``, ``flush``,
``window`` and ``completions``).

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - Survivor
     - Change
     - Answer
   * - slice 10
     - the ID table's chip enable stuck at 1
     - as release 1.0's slice 10: ``formal/mutant_reach id_table_always_on``, refreshed for 1.1
   * - slice 23
     - the reset of the slice's free input register lost
     - as release 1.0's slice 21: ``formal/mutant_miter free_valid_unreset``
   * - slice 98
     - bit 3 of the credit count after a take stuck at 0
     - as release 1.0's slice 99: ``formal/mutant_reach credit_take_bit3``
   * - slice 107
     - the no-data term of the last-completion test lost, so a Successful Completion without data
       whose byte count plus lower address bits exceeds four times its Length counts as not last
     - new case in ``completions``: such completions (Length 1 with byte count 8, and byte count
       4096 with lower address 1 to 3) through every slice, restored, freed and the free count
       back to 256; it failed on the mutant (slice 0's count read 255). It had survived because the
       testbench's completion builder zeroed Length whenever there was no data
   * - slice 109
     - the ID table's configuration read claimed in every slot
     - as release 1.0's slice 109: ``formal/mutant_reach id_table_every_slot``, refreshed for 1.1
   * - block 14
     - bank 1's write clock inverted
     - as release 1.0's block 14: ``formal/mutant_reach bank_write_clock_inverted``, ported to the
       1.1 bank under the slice's write rule, which ``bank_write_seen_ahead`` proves
   * - block 97
     - slice 2's ``decode_tag_request`` stuck at 0 in the stage-1 outlook with stage 1 empty, so a
       completion that enters an empty stage 1 and is refused leaves without its read
     - new case ``refused_after_gap`` in ``window``, on every slice: a completion that enters an
       empty stage 1 is refused once and must still be restored; it failed on the mutant in each of
       the four slices
   * - block 98
     - the ``rst_n`` inside the ``!rst_n`` term of slice 2's error log gate stuck at 0, which holds
       the gate open
     - equivalent: ``tools/prove_mutant log_wake_gate_always_on`` (the registers behind the gate
       keep their values in every cycle in which they have nothing to load); the same method finds
       ``log_wake_gate_no_clear`` not equivalent

The three new survivors now have their answers, checked on copies of the RTL with the mutant put in
by hand. The slice's whole sign-off (``slice-final-w2``) ran its draw again with the new cases and
caught slice 107; the block's mutant step has not been run again with them. The answers of release
1.0 carry over where the mutant is the same, and their proofs pass on the release 1.1 RTL (Proofs).

The four-state reset check cannot see a register of the error log that misses its reset: the log
reaches only ``mgmt_rsp_data``, and only after a status read, which the check never issues. Block
mutant 98 turned out not to be such a case, but the weakness stands.

Release 1.0's draws
-------------------

The figures below are those of release 1.0 (RTL ``2702d90``).
The sign-off draws mutants of the RTL at both levels and runs every run of the testbench against
each: 30 drawn over all modules and 20 more in control logic. A mutant that no run catches is
answered in one of two ways. Either a run gets a check that catches it, or a proof shows that it
changes no output under any input after reset. The figures are sign-off's own count.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - RTL, testbench (runs)
     - slice, all
     - slice, control
     - block, all
     - block, control
   * - before the flush arming and the early read, before the checks below (``tb-mutants2-slice``,
       ``tb-mutants2``)
     - 28 of 30
     - 18 of 20
     - 27 of 30, one set aside by rule
     - 19 of 20
   * - the same RTL with the output timing and single-edge reset checks (``mut-slice-1``,
       ``mut-block-1``)
     - 28 of 30
     - 18 of 20
     - 28 of 30, one set aside by rule
     - 19 of 20
   * - the current RTL and the ``flush`` run (``mut-slice-3``, ``mut-block-3``)
     - 28 of 30
     - 18 of 20
     - 27 of 30
     - 17 of 20
   * - the same with the foreign flush check (``mut-slice-final``, ``mut-block-final``)
     - 28 of 30
     - 18 of 20
     - 27 of 30
     - 18 of 20
   * - the same with the bit-2 neighbour and served-read bank cases (``mut-slice-5``,
       ``mut-block-5``)
     - 28 of 30
     - 18 of 20
     - 29 of 30
     - 18 of 20

The two RTL changes moved the block's draw. Block mutants 12 and 30 of the earlier draw are not
drawn any more, while 26, 27, 103 and 106 are new. The slice's survivors stay the same four, with
the unreset free register now number 21 instead of 20. In ``mut-slice-final`` and
``mut-block-final`` the slice's survivors were 10, 21, 99 and 109, and the block's 14, 26, 27, 96
and 106. In ``mut-slice-5`` and ``mut-block-5`` they are still 10, 21, 99 and 109 at the slice, and
14, 96 and 106 at the block. Each has the answer below.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Mutant
     - Answer
     - Status
   * - block 26
     - the bit-2 neighbour case of the ``banks`` run
     - caught in ``mut-block-5``
   * - block 27
     - the case of three completions behind a served one, ``banks`` run
     - caught in ``mut-block-5``
   * - block 14
     - ``formal/mutant_reach bank_write_clock_inverted``
     - never acts
   * - block 96
     - ``tools/prove_mutant log_gate_always_on``
     - equivalent
   * - slice 21
     - ``formal/mutant_miter free_valid_unreset``
     - equivalent
   * - slice 99
     - ``formal/mutant_reach credit_take_bit3``
     - never acts
   * - block 30 of the earlier draw
     - ``formal/mutant_reach lane3_against_lane0``, at the bank
     - never acts
   * - block 106
     - ``formal/prove_invariants tag_pool`` for the slice's half and ``tag_owner`` for the block's
     - never acts under the ingress rule (Block mutant 106)
   * - slice 10 and 109
     - ``formal/mutant_reach id_table_always_on`` and ``id_table_every_slot``
     - never act where the ID table's word is used, with the two facts outside the slice proved on
       their own (Proofs)

Checks added for survivors
--------------------------

Every run fails when an output of the router changes anywhere but at a rising edge of ``clk``, since
every output is a register of that clock. A copy of the RTL with the east register's clock gate on
the inverted clock fails at its first load. The two drawn mutants with an inverted clock pin (block
12 and 14) still pass it, because neither of their registers reaches an output within its cycle.

The reset run ends with a reset that covers a single rising edge and is released 0.09 ns after it,
as a register upstream would release it. Before it every domain is enabled with nonzero ports. After
it a posted write in every domain goes through every slice and must leave poisoned on error port 0,
because every domain register must have been cleared at that one edge. Block mutant 12 of the
earlier draw runs the clock gate of slice 1's domain-4 registers on the inverted clock. The gate's
latch is then open while ``clk`` is high, so it sees ``rst_n`` already high, the registers keep their
values and the write leaves slice 1 enabled, which the model rejects.

The ``flush`` run ends with flushes of foreign tags. Each slice in turn holds a read on a tag while
both steps flush that tag in each of the other three slices, and the free counts read afterwards
must still count the held tag. Block mutant 103 lets slice 0 take every flush as its own, so it frees
its held tag and its free count is one too high.

Block mutant 26 makes one slice share bank 1's booked slot-B read with a request whose tag differs
from the booked one only in bit 2, when the booked tag has bit 2 clear. That slice then restores a
completion with the other tag's entry, which is a data-integrity fault. The bit-2 neighbour case of
the ``banks`` run (section Shared slot-B read) books each slice in every bank with such a pair. Its
first version booked bank 1 only from slices 0 and 2, while the mutant sits in slice 3's compare,
and missed it (``mut-block-4``). The sign-off's mutated build fails the run on the mutant and passes
it without one::

    test=banks.sh ... +test=banks +signoff_mutant=26   # exit 1
    BENCH FAIL: slice 3: decision mismatch for header c793e8678eb64b658401ff0e00083f891d00c2d8e370
    accepted at edge 11058 (error 0 expected): check 046/180 port 5/7 DW2 ace26800/c4e4d700

Block mutant 27 counts slice 2's stage-1 request as waiting at bank 2 also when the early read has
served it, so bank 2 grants no early read at the next edge. The specification's early-read rule
leaves that edge to the early read, since a request already served early does not count as waiting,
and a header that meets no hold takes eight edges. The case of three completions behind a served one
checks exactly that, and the mutant makes one of the three wait for a slot::

    test=banks.sh ... +test=banks +signoff_mutant=27   # exit 1
    BENCH FAIL: three completions for bank 2 behind one of slice 2 read early: header 1 of slice 1
    took 9 edges, its front held

Both also fail in the simulator, on the same build and on copies of the RTL with the change, and the
``banks`` run passes on the RTL (exit 0, 1.7 s in Verilator).

Proofs
------

On release 1.1 every entry of ``scripts/prove_mutants`` was run again and, where the code it
concerns had moved, ported to the new RTL: 28 passed and 0 failed in 5,298 s (at ``a7f6a03``, whose
RTL is that of ``b61c63e``). Nothing was retired. The main changes were these. The tag owner proof now
follows the watched tag through the band's booked, waiting and flight records, every delay-line
position, the pending clear and the free formed from the return lane, and runs once for each of the
four banks and their slices (109 invariants each, 176 to 217 s a bank), with its broken variant still
failing (10 bits not inductive). The bank domain proof was rewritten for the new bank (32 invariants).
Block mutant 14's flag holds under the slice's rule that a bank write follows its allocation by two
edges, which a proof on the slice shows on its own (without the rule the flag rises). Block 30's flag
follows a copy of the delay lines and proves in about half an hour. The entries for block mutant 98
(``log_wake_gate_always_on``, equivalent) and the read order proof (below) were added afterwards and
run on their own. The text below describes the method and release 1.0's entries.
A proof compares the RTL with a copy changed by the mutant, kept as a patch in ``formal/mutants/``.
It starts from a reset at the first edge, holds ``scan_en`` low and keeps the SRAMs as boxes compared
at their pins. Equivalence is checked first (``tools/prove_mutant``). Where it gave no answer, two
checks with Yosys and ABC stand in:

* ``formal/mutant_reach`` adds a flag to the RTL that is high in exactly the states in which the
  mutant would act, and ABC's ``pdr`` shows that no run raises it. A mutant that never acts changes
  nothing. The SRAMs are cut out and their outputs left free, which can only add runs.
* ``formal/mutant_miter`` builds a miter of the RTL and the copy. ABC's ``scorr`` pairs the registers
  of both sides by induction over the given number of frames, and where every register is paired
  the outputs are checked combinationally. A view patch, applied to both sides, can show an output
  as the next level takes it.

Both take a clock gate as the enable of its flops, which is what it is at the cycle level. Each
method was seen to find a changed copy: equivalence and ``mutant_reach`` a credit count that loses
bit 2 when a header leaves stage 1 (exit 1 after 8 s, and the flag raised in frame 5),
``mutant_miter`` ``cfg_done`` held low (the outputs part in frame 3), and the bank flag of block
mutant 30 a bank that loses the clear of a last completion (raised in frame 11, 41 s).
``scripts/prove_mutants`` runs every proof below with these cases and ends with
``N passed, N failed``. On ``c511409``, run on 2026-12-21, it gave ``9 passed, 0 failed`` in 32
minutes, and on ``ec30be3``, with the two proofs of slice mutants 10 and 109 and their bad cases
added, ``13 passed, 0 failed`` in 32 minutes. On ``c47096e``, with the tag pool proof, its case
without the ingress rule and a flag under a rule that always holds, it gave ``16 passed, 0 failed``
in about 40 minutes. On ``241e6bd``, with the tag owner proof, the proofs of the two facts behind
slice mutants 10 and 109 and the bad case of each, it gave ``22 passed, 0 failed`` in 2,529 s.

.. list-table::
   :header-rows: 1
   :widths: 10 24 36 30

   * - Mutant
     - Change
     - Command
     - Result
   * - block 96
     - the reset term of slice 2's error log clock enable held at 1
     - ``tools/prove_mutant log_gate_always_on rtr_slice`` with the slice's files
     - equivalent (exit 0)
   * - slice 99
     - bit 3 of the credit count after a header leaves stage 1 held at 0
     - ``formal/mutant_reach credit_take_bit3 rtr_slice``, the flag comparing ``credits_next`` with
       the mutated expression
     - never acts. Equivalence on the earlier RTL found no relation between the registers in 549 s
       (exit 2), since its relation allowed a credit count of 14, which no run reaches.
   * - block 14
     - write clock of tag bank 1 inverted
     - ``formal/mutant_reach bank_write_clock_inverted rtr_tag_bank``, the flag being a read of the
       word that the bank writes at the same edge
     - never acts. Equivalence on the earlier RTL, with the SRAM model in both sides, gave no answer
       (exit 2 after 479 s, and after 648 s from a reset).
   * - slice 21
     - ``free_in_valid_q`` not reset
     - ``formal/mutant_miter free_valid_unreset rtr_slice`` over 2 frames
     - equivalent, every register paired. Equivalence on the earlier RTL gave no answer after 840 s,
       because the register has no partner in the cycle after reset.
   * - block 30 of the earlier draw
     - duplicate test against crossbar lane 0 dropped in the count of slice 0's frees
     - ``formal/mutant_reach lane3_against_lane0 rtr_tag_bank``, the flag being two slices' hits of
       one tag's last completion among requests granted in one cycle
     - never acts (303 s). The flag in the slice's allocator at the block level gave no answer in
       3000 s.
   * - slice 10
     - the ID table's enable held at 1, so it reads at every edge
     - ``formal/mutant_reach id_table_always_on rtr_slice``, the flag being an ID table word that is
       used where the mutant's last read was not the RTL's
     - never acts where its word is used (exit 0, 8 to 10 s). The bad case, config requests that skip
       the ID lookup, raises the flag in frame 9 (exit 1).
   * - slice 109
     - the ID table's configuration read selected in every table slot
     - ``formal/mutant_reach id_table_every_slot rtr_slice``, the same flag with the mutant's table pins
     - never acts where its word is used (exit 0, 8 to 10 s). The bad case, a copy whose stage 1 ignores
       the table slot, raises the flag in frame 9 (exit 1).
   * - block 106
     - bank 1's domain write without ``write2_valid_q``
     - ``formal/prove_invariants tag_pool rtr_slice`` and ``formal/prove_invariants tag_owner
       tag_owner_proof``, the last bit of the second being the mutant's flag
     - never acts under the ingress rule (90 and 198 invariants). The bad cases, each without its
       rule, are not inductive (exit 1).

The flag of block 14 needs one step of reasoning. The write port's enable, address, mask and data are
registers of the rising edge, so a write on the falling edge lands the same word half a cycle early
and nothing else. Only a read of that word at the rising edge that ends the cycle can see the
difference, and that read is the flag. Proofs at the slice and bank level hold for every instance,
so they cover the one instance that the block's draw changed.

The flag of block 30 needs two. Lanes 0 and 3 carry frees of slices 0 and 3, and a slice frees a tag
only for an expected last completion, registered at edge 6 of its header. Since every stage from
stage 1 on moves once per cycle, two frees at one edge come from two headers that were granted their
reads in one cycle, and their results leave the owner's bank together two cycles later. The flag is
two such results that hit for the same tag, both of last completions. The bank alone is proved, with
its inputs free except for two rules that the slices keep. A stage-1 request flagged as served
early is the header of that slice's early request of the cycle before, and the owner writes no tag
within three edges of its clear (the specification gives eleven). A run that breaks either rule
lowers the flag for good.

The flag of slice mutants 10 and 109 needs more reasoning. The ID table model reads at an edge with
``ce_in`` high and ``we_in`` low and holds its output otherwise. Neither mutant changes a write, and
the flag checks that too, so both sides always hold the same words, and their outputs are equal
whenever both sides' last reads were the same read of the same address. That condition is tracked at
every edge and carried through stages 3 and 4 on the same gated clocks as the word. The word leaves
the slice only through stage 3 to the stage-4 checks, and into ``cfg_rd_data`` when an ID read
finishes. At stage 4 it reaches a stored or output value only for a header routed by ID, an ID
parity error, a configuration request, or a header that is not routed by address and is non-posted
or neither upstream nor a proxy completion. The other stage-5 copies are not consumed, except
``tag_wr_domain``, which the banks store only with ``tag_wr_valid``. Mutant 109 cannot act on a used
lookup, because no header leaves stage 1 in a table slot. The flag does not depend on the table's
data, so cutting the SRAMs out is sound. Two facts outside the slice are proved on their own with
``formal/prove_invariants``. In ``bank_domain`` two tag banks see the same inputs, except that the
second takes another write domain at every edge without ``write_valid``, and 30 invariants show that
their valid bits, the domains of valid tags, every register that decides a grant, read or hit, the
SRAM pins and every result with its valid bit stay equal (the entry data is not compared, since
equal SRAM pins give equal data). A bank that takes the other domain also with ``write_valid``
(``PROOF_DOMAIN_UNGATED``) fails it. So a bank ignores ``tag_wr_domain`` without ``tag_wr_valid``.
In ``read_data_fresh``, at the block, 9 invariants show that whenever the configuration unit is in
WaitSlices with every slice done, which is where it reads ``cfg_rd_data`` (the response data and the
flush answer), every slice has loaded ``cfg_rd_data`` at an edge outside reset since the last reset.
The undefined table output that the slice also loads at every reset edge, in the RTL too, therefore
never reaches a response. A configuration unit that read it already in Execute
(``PROOF_TAKEN_AT_EXECUTE``) fails it. With the reset load in the flag, it rises in frame 1. A
side-by-side simulation of the slice and each mutated copy, with free inputs and resets in mid-run,
shows the same difference at ``cfg_rd_data`` until the next management operation reloads it. The
miters that were tried first, with the table's model in both sides and the view
``domain_with_write``, gave no answer within 1800 s, and given 5400 s the miter of mutant 10 found
the two sides different in frame 127. Its trace was not examined, and the miter also allows resets
in mid-run.

Block mutant 106
----------------

Block mutant 106 lets bank 1 write the domain of the tag in its second write register in every
cycle, also without a write. It acts only while that register names, between writes, a valid tag of
another domain. For a header that writes nothing, the slice puts there the tag that its allocator
picked in the header's stage 2. Only with no free tag at all is that pick tag 0, which is then held.

A slice whose ingress breaks the rule on ``westN_np_ready`` empties its pool, and the mutant then
changes an output. In a trial outside the repository (record ``mutant-106``) slice 1 took 300 reads
without a completion, tag 0 went to 45 of them, and a posted write of another domain then rewrote
tag 0's domain in the mutated copy. The completion for tag 0 left poisoned as unexpected in the copy
and was restored in the RTL. The flag that ``formal/mutant_reach domain_write_always`` checked at the
block level is therefore reachable, about 300 edges deep, which is why pdr gave no answer.

Under the rule, the argument has two halves, and both are proved:

* At the slice, a header in stage 2 always finds a free tag (``formal/prove_invariants tag_pool``,
  section Tag pool).
* At the block, with slice 1's pick finding a free tag, a tag that slice 1's allocator holds free has
  no entry in bank 1 and no write or free of it on the way, and the second write register never
  names a valid tag of another domain between writes (``formal/prove_invariants tag_owner``, section
  Tag owner).

So under the ingress rule the mutant never acts and changes no output. No testbench case was added:
the only runs known to reach it break the ingress rule, and the interface leaves their outcome
undefined, so a case could only pin down one undefined behaviour.

Tag pool
--------

``formal/prove_invariants NAME TOP FILES BOXES`` proves the invariants that
``formal/properties/NAME.patch`` adds to a copy of the RTL, or that the module ``TOP`` in
``formal/properties/NAME.sv`` states over the unchanged RTL by hierarchical names. Each invariant is
one bit of a vector,
1 before the first reset. ABC's ``ind`` proves each bit by one-step induction on its own, from an
edge at which every bit held and the assumptions held at that edge and the next. Since all bits
hold at the start, they hold together at every edge. Clock gates are taken as enables and the
SRAMs are cut out, as in the other proofs.

The tag pool patch assumes the ingress rule as the slice classes the header: a header that stage 0
decodes as non-posted was offered while ``west_np_ready`` was 1. It then proves that a header in
stage 2 finds a free tag. The count behind it is that every free tag is in the free count, in the
lane counts that have not reached it yet, or belongs to a non-posted header in stage 1 or 2 that
took its credit and has no tag yet. The count is at least two more than the non-posted headers in
the front that were offered with ``np_ready``, and ``np_ready`` is 1 only with a count of at least
NP_MARGIN. A sum over 256 busy bits is too hard for the SAT solver in one step, so registers of the
proof also count the free tags of every aligned block of 4, 16, 64 and 256 tags and follow the
frees and the pick. Each step then adds at most four numbers.

All 90 invariants were proved on ``609c55d`` in about 4 minutes at 6 jobs. Without the ingress rule
(``PROOF_WITHOUT_INGRESS_RULE``) the front's count is not inductive and the script exits 1, and the
trial above shows that the pool does empty then.

Tag owner
---------

``formal/properties/tag_owner.sv`` instantiates the block with every input free and states its
invariants by hierarchical names, so the RTL is read unchanged. It watches one tag of slice 1, a
constant that the proof picks freely before the first reset, so the result holds for every tag. The
only assumption besides ``scan_en`` low is the tag pool result for slice 1: a header in stage 2
finds a free tag (``pick_ok``).

The core is a count of the holders of the watched tag. A request holds it from its pick in stage 2
until its free reaches the bitmap, and at each edge that request is in exactly one of these places:

* slice 1's stages 3 and 4 as a non-posted header, the decision's write register, bank 1's two
  write registers, or the valid bit itself,
* for a last completion whose bank read found the entry, and in each of the four slices: bank 1's
  slot-A result register or its two early result registers (header in stage 2 or 3), the lane's hit
  register (stage 4), ``stage5_tag_hit`` (stage 5), the slice's free register, the crossbar's free
  register, and slice 1's pin register.

The proof shows that at most one of these holds the tag, and that any holder means the busy bit is
set. A free that reaches the bitmap therefore never meets another holder, and a free tag has no
entry and nothing on its way. The bank's consume of a last completion moves the holder from the
valid bit to the result registers, and a local release or a completion with an error ends it.

To follow a result to its header, the proof ties every bank's booked read, read in flight, early
read, repeated entry and result registers to the header of the slice that asked, by stage, with
the same owner, tag, domain and last flag. A slot-B read's hit, looked up a cycle early, equals the
hit at its read edge, because no delayed write lands on a booked word. That makes a result on a
lane the answer to the header in stage 3 of that slice and to no other bank's.

The second flush step frees the tag without a holder of its own. From the first step (age 1 of
``pending_age_q``) the proof bounds the age at which each holder can still exist while the flush is
pending and not cancelled. The valid bit is gone from age 2, and each free path holder from an age
between 2 and 8 that depends on its place, since a free that passes the crossbar cancels the flush.
While the allocator is armed, a write that was allocated before the arming has landed by age 7 and
cancelled the flush, and handing the tag out after the arming disarms it. The second step is taken
only from age 8 without a cancel, and the owner frees the tag only while armed and not handing it
out, so no holder is left then.

The last part follows the tag in bank 1's second write register between writes. Stages 3 and 4 and
the write registers keep their last header when no new one arrives, so proof registers mark which
neighbouring positions hold one header and which hold the header whose write last set the valid bit.
A valid tag can then sit in a position only as that writer's copy, with its own domain, and the final
bit states the mutant's flag: the second write register never names, without a write, a valid tag of
another domain.

All 198 invariants were proved in 1 min 48 s at 12 jobs (the working tree that became ``8eab6b6``),
and in 188 s at the script's 4 jobs on ``241e6bd``. Without the pick rule
(``PROOF_WITHOUT_PICK_RULE``) 10 of them are not inductive, among them the holder count, and the
script exits 1. The proof is about bank 1 and slice 1, where the mutant sits. The same statement for
the other banks was not run.


Read order
----------

Release 1.1's read order has a proof of its own, ``formal/prove_invariants read_order
read_order_proof rtl/rtr_tag_arbiter.sv ""``. The property module ``formal/properties/read_order.sv``
takes one bank's arbiter with every input free, except that a word which a write may land on at an
edge in this cycle was already masked at that edge in the last one, as the bank's write chain
gives. Its 21 invariants say that the grants still waiting are counted right, that at most two of
them are left to book after the next edge is given out and each books an edge it can use, that no
read meets a write of its word, that no header served by a read passes its deadline (the fifth edge
of its window), and the Hall bound behind them: each waiting read has more usable edges among the
next three than waiting reads ahead of it. Two more say that the arbiter's orders are strict. All 21
were proved (about 4 s). With the waiting count left out of the grant (``read_order.patch``, define
``PROOF_FITS_WITHOUT_WAITING``) 7 bits are not inductive and the script exits 1. The proof covers
the reads that reach the bank, and not sharing, the order of one tag's reads or the early read's
service, which the testbench's ``window`` run checks.

Running it
==========

The sign-off command builds the testbench with Verilator (``--binary --timing``) from the files and
plusargs in ``design.json`` and adds ``+period_ns=0.909``. By hand, with the kit's clock gate replaced by
a latch model outside the repository::

    verilator --binary --timing --timescale 1ns/1ps --top wivenhoe_rtr_tb -o simv \
        RTL_FILES MACRO_MODELS CLOCK_GATE_MODEL \
        macros/thermal_sensor_env.sv tb/rtr_ref_model.sv tb/wivenhoe_rtr_tb.sv
    obj_dir/simv +test=workload +period_ns=0.909

``+seed=N`` changes the random traffic and the table plan. The testbench uses its own random number
generator, so a seed gives the same run in every simulator.

A failing run used to print ``BENCH FAIL`` and still exit with 0, so a script that looked only at
the exit status saw it pass. We checked the exit status on a copy of the RTL outside the repository
of ``26be294`` whose flush settle time was cut from 7 to 6 cycles, and on that RTL itself, with the
testbench built as above::

    simv +verilator+seed+1 +test=completions +period_ns=0.909    # copy: BENCH FAIL, exit status 1
    simv +verilator+seed+1 +test=completions +period_ns=0.909    # RTL: BENCH PASS, exit status 0

The copy failed at cycle 6759, where a second flush step 6 cycles after the first answered OK
instead of NOT_READY.
