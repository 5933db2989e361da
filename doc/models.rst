==============================
Model checking of the tag path
==============================

The proxy-tag path is the part of the router where a protocol, and not only a datapath, decides
whether the result is right. A tag must belong to one request at a time, a completion must find the
entry of the request it answers, and a full pool must never stop the completions that empty it. We
checked this with two small Murphi models before the RTL was written, using rumur. One model follows
the messages, the other follows the tag path of two slices and their banks edge by edge. Both run at
the smallest size at which requests collide: two slices, two or three tags per slice and two domains.

``make model`` runs them outside CI (``formal/model.mk``). For each run, ``formal/run_model.sh``
generates the verifier with rumur, compiles it with ``cc -O2 -mcx16``, runs it with
``MODEL_THREADS`` threads (8 unless given) and fails on any error, on a cover that is never hit, or
after five minutes. After the ten checked runs it runs the broken variants, each of which drops one
rule of the design and must stop on the check that guards that rule. A variant that no longer stops
there fails ``make model`` as well. Logs go to ``build/formal``.

Runs
====

The figures below are from one run of ``make model`` with ``MODEL_THREADS=8`` on the 15-core
development machine, while other jobs shared it. The whole target took 30 minutes 49 seconds, about
12 minutes of it in the searches and the rest in generating and compiling the verifiers, with all
ten checked runs passing and all 31 variants stopping on their checks. The eight runs that were there before the read window reached the same
states and rules fired as in earlier runs at three threads, where the longest took 190 s. One
variant, ``pipeline_share_other_slice``, always runs on one thread, because its broken rule can fail
on more than one check and the search order decides which comes first.

.. list-table::
   :header-rows: 1
   :widths: 22 38 14 14 12

   * - Run
     - Size
     - States
     - Rules fired
     - Time
   * - ``protocol``
     - 2 slices, 2 tags, 2 domains, 3 reads from 2 hosts, faults and management
     - 104,620
     - 2,972,162
     - 11 s
   * - ``protocol_progress``
     - as ``protocol``, without faults, flush or reset
     - 1,494
     - 5,478
     - under 1 s
   * - ``pipeline``
     - 2 slices, 2 tags (one bank word), up to 3 headers in flight, flush of one tag
     - 1,213,512
     - 4,755,204
     - 78 s
   * - ``pipeline_two_words``
     - 2 slices, 3 tags (two bank words), up to 4 headers in flight, last completions on slice 1
       only, no flush
     - 937,428
     - 3,012,644
     - 44 s
   * - ``pipeline_clear_after_read``
     - as ``pipeline``, with the RTL's clear and last completions from another domain for tag 0
     - 1,538,436
     - 6,540,584
     - 112 s
   * - ``pipeline_flush``
     - as ``pipeline``, with the RTL's edges, clear and flush, and completions on slice 1 only,
       none for bank 1
     - 1,575,872
     - 4,510,740
     - 63 s
   * - ``pipeline_early``
     - 2 slices, 2 tags, up to 4 headers in flight counting the west port register, the RTL's clear,
       early slot and repeated reads with a misread header, margin 2, completions on slice 1 only,
       no flush
     - 1,480,924
     - 3,902,308
     - 60 s
   * - ``pipeline_flush_early``
     - as ``pipeline_flush``, with the early slot and repeated reads, margin 2, up to 3 headers in
       flight, last completions only, no misread header
     - 296,760
     - 703,320
     - 15 s
   * - ``pipeline_window``
     - 2 slices, 2 tags (one bank word), up to 3 headers in flight, the release 1.1 read window with
       the RTL's edges and clear, completions on both slices for bank 0, no flush
     - 1,153,744
     - 3,129,896
     - 49 s
   * - ``pipeline_window_flush``
     - as ``pipeline_flush``, with the read window and a refusal bound of two cycles
     - 1,704,100
     - 4,841,356
     - 107 s

Message model
=============

``formal/tag_protocol.m`` treats each event as one atomic step. Two hosts sit on slice 0 in domain 0
and use three original tags between them (host 0 two, host 1 one), so three reads can be outstanding
against the two proxy tags of the slice. A host issues a read into its own domain or into domain 1.
Slice 0 admits a non-posted request only while its free counter is not zero, takes a tag round-robin
from the last one allocated, and for a cross-domain read writes the entry {requester ID, tag, source
port, parity} with the valid bit and the target domain. A same-domain read takes a tag and gives it
back at once, which still moves the round-robin pointer.

The completer of a read answers with one completion or with two (not last, then last). It may answer
late, after a flush or a reset. It may send the last completion twice, end a split read early with an
error status, or never answer. A faulty completer may at any time send a completion from a domain
other than the one the tag's read went to, for an index at or above TAGS, or naming slice 1, which
owns no tag. An entry may take a parity error. Management may flush any valid tag and may reset the
router at any time. The programmed flush delay and the quiet time after reset are modelled as lasting
until every completion of a dropped request has arrived or has been given up by its completer.

The router's test for an expected completion is the one of the specification: index below TAGS,
valid bit set, stored target domain equal to the completion's domain, and good parity. Any other
completion is unexpected, is poisoned to the error port, and frees nothing.

.. list-table:: Checks of the message model
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Meaning
   * - completion restored to a request that does not own the tag
     - an expected completion carries the entry of the read it answers, and that read is the entry's
       owner (host, original tag and port compared)
   * - completion of no request restored to a requester
     - a forged completion is never expected
   * - completion restored after its request was dropped
     - after a flush or reset nothing is restored to the dropped read
   * - a live request holds its own tag and entry, a tag has at most one live request
     - ownership
   * - a valid entry is busy and not stale, a busy tag is valid or stale
     - every busy tag is accounted for, so none leaks
   * - free counter equals free tags
     - a double free cannot inflate the counter
   * - a request that the completer has finished holds no tag
     - without faults, the end of a read always frees its tag
   * - quiescent router has a full pool
     - when no read is queued or outstanding and no completion is in flight, every tag is free
   * - every request can finish (liveness) and rumur's deadlock check
     - from every state all reads can still complete, in particular with more reads than tags
       while completions return on the same stream

The ``protocol_progress`` run repeats the model without faults, flush or reset, so that liveness rests
on the protocol alone and not on a management command that frees a stuck tag.

Pipeline model
==============

``formal/tag_pipeline.m`` steps both slices and both banks by one clock edge at a time. Slice 0 issues
the non-posted requests, and its cross-domain decision is taken in cycle 4. Both slices take
completions for slice 0's tags: the last completion of each tag, or a completion that frees nothing
(not last, or failing the domain or parity check), and completions for bank 1, which is never written.
Management may flush tag 0 of slice 0 in any cycle, and the second step may follow the first after
any number of cycles, since the flush delay matters only to the message model. Edges are numbered as
in the specification: a header is in the west port register at edge 0 and in the stage-1 register at
edge 1. Except in the early-slot run, the model has no west port register, so its headers start in
stage 1.

.. list-table:: Timing in the model
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Non-posted request
     - Completion
   * - 1
     - enters stage 1 and takes its credit
     - enters stage 1, read request arbitrated in cycle 1
   * - 2
     - enters stage 2
     - read in slot A
   * - 3
     - allocation sets its bit in the bitmap
     - read in slot B
   * - 5
     - a tag that is not sent out is released into the bitmap, or the write enters the first write
       register
     - the entry reaches the slice register (slot A data waits in the return register)
   * - 6
     - the write moves to the second write register
     - test-and-clear of the valid bit beside the bank, free into the crossbar register
   * - 7
     - bank write, valid bit set
     - free lands in the owner's bitmap

In the RTL the bank write lands at edge 8 and the free at edge 9 (*Wivenhoe-RTR specification*,
section "Tag path", and *Wivenhoe-RTR interface*, section "Tags"). Both only lengthen the time a tag
stays busy. The constant ``RTL_EDGES`` adds the three registers that make up the difference: the
slice's write register in front of W1, and the free crossbar register and the owner's input register
behind the free register of stage 5. The flush run needs them, because the flush's cancel window is
counted from the edges at which a write lands and a free passes the crossbar.

The RTL also clears the valid bit earlier than the table shows. A last completion whose read hits
clears the bit at the edge after its read (edge 3 or 4), and a read hits when the bit is set after
the clears of its own edge. The constant ``CLEAR_AFTER_READ`` selects this rule, and the
``pipeline_clear_after_read`` run checks it. In that run the free leaves stage 5 for every last
completion whose read hit, without a second test. That run also offers a last completion from
another domain for tag 0, which must never hit.

Split completions of one read arrive back to back on one slice, so the bank lets the next one share
a booked read. A completion whose slot A is booked by the previous cycle's slot-B read of the same
slice, tag and domain shares that read, unless the booked completion is a last one. The sharer gets
no slot of its own and is never refused. Its entry and hit are those of the booked read, and it
takes them through the slot-A return register, so it reaches stage 5 one cycle after the booked
completion, as any completion does. The read's last flag is the sharer's, so a last sharer clears
the bit when the read hits. The constant ``SHARE_BOOKED_READ`` turns sharing on, which is the
default in every run.

The tables in the model are the free bitmap, the free counter, the round-robin pointer, the
``np_ready`` register, the stage-1 to stage-5 registers, the booked slot-B read of each bank, the two
write registers, the valid bits, the stale mark, the return lane with its three delays, and the
crossbar free register of each slice. The RTL's edges add the slice's write register and the
free's crossbar and input registers, the RTL's flush adds its pending, cancel, arm and free state,
and the early slot adds the west port register and each bank's early read. The only hold is the
front hold for a refused read. The arbiter serves the request refused longest first and otherwise
slice 0 first.

.. list-table:: Checks of the pipeline model
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Meaning
   * - bank read and write hit one word at one edge
     - the arbiter sees every write it must avoid, for early reads and window reads too
   * - bank read after its deadline
     - with the window, every granted read is made by edge g + 3 of every header it serves
   * - two reads of one bank at one edge
     - an early read takes only an edge that no other read uses
   * - two entries need one return lane in one cycle, entry reached the slice without (or with
       another) completion, completion reached stage 5 without its entry
     - every entry reaches its own completion at edge 5 and no two entries need one lane (R2)
   * - more crossbar frees than free ports
     - no free is dropped (R6)
   * - free counter equals clear bits minus reserved credits
     - credits are taken exactly once and frees counted exactly once
   * - np_ready covers the request it lets in, credit taken with no free tag, allocator found no
       free tag
     - every admitted request finds a tag at cycle 2
   * - a busy tag has exactly one holder
     - a busy tag is held by exactly one of: a request in stage 3 or 4, a write register, the valid
       bit, the stale mark, a pending free. A free tag is held by none. This is ownership, and it
       also means no free ever reaches a free tag. With the RTL's clear, a last completion whose
       read hit holds the tag from its read until its free, and the valid bit no longer counts
       once such a read has hit it.
   * - completion from another domain found its entry
     - a completion whose domain differs from the tag's never hits, shared or not
   * - header left the slice out of order
     - headers leave stage 5 in the order they entered
   * - refused completion waited too long
     - a refused completion is served within one cycle (``pipeline``) or two cycles
       (``pipeline_two_words``)

Covers make sure that the hard cases happen at all. Among them are a completion read in slot B, a
refusal, two entries read at edges 2 and 3 for one slice, two crossbar frees into one bitmap, a
crossbar free together with a local release, a flush step at the edge at which a completion clears
the tag, a last completion that finds its valid bit already clear, a new owner's write while an old
completion of the tag is still in flight, and a read of one word at the edge that writes the other.
Three covers ask for a shared read, for a shared read whose sharer is a last completion, and for a
first flush step at the edge of a shared read of the flushed tag. With the RTL's clear, a fourth
asks for a last completion that reads its tag at the edge at which another completion's clear of
that tag lands. With the RTL's flush, covers ask for a first step that clears a live entry, a pick of
the tag while the allocator is armed, a second step that finds the flush cancelled, a flush free of a
busy tag, and a pick of the tag at the edge of the flush free. With the early slot, they ask for a
served completion, a served last completion that clears its tag, an early read that serves nothing,
an early request that meets an edge booked by slot B, and a repeated slot-A read that serves a last
completion which finds its entry.

Flush of the RTL
================

With ``RTL_FLUSH`` the pipeline model follows the RTL's flush of tag 0 of slice 0 (*Wivenhoe-RTR
interface*, section "Tag flush"), which the ``pipeline_flush`` run checks together with the RTL's
clear and edges. Let A be the edge that takes the first command's last beat and B the edge that takes
the second one's. The first command may come at any edge once the last flush has ended, whatever
the valid bit shows, because the exposed case needs a tag that is free at the first step. The second may
come at any edge from A + 8 on (``FLUSH_SETTLE``), which covers every flush delay.

.. list-table:: Flush edges in the model
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Action
   * - A
     - first command taken, the flush is pending
   * - A + 2 to B
     - a free of the tag that passed the free crossbar register at the edge before cancels the flush
   * - A + 2 to B
     - a bank write of the tag that lands cancels the flush
   * - A + 2
     - valid bit cleared (a write landing at the same edge wins)
   * - A + 3
     - owner's allocator armed
   * - p + 1
     - a pick of the tag at edge p is seen in stage 3 and disarms the allocator
   * - B (at least A + 8)
     - second command taken, a cancelled flush ends here and frees nothing
   * - B + 3
     - flush free lands in the owner's bitmap if the allocator is still armed after the disarm of
       this edge (an allocation at the same edge wins)

A request that picks the tag at edge p has its entry written at edge p + 5. The holder check has to
know who holds a tag whose live entry the flush clears. When the clear at A + 2 finds the valid bit
set, the flush takes the tag over (the stale mark) and gives it back at B + 3. A flush that ends
without a free while it holds the tag would leave the tag busy with no holder, so the same check
catches a lost tag as well as a tag held twice.

The constant ``FLUSH_DISARM`` selects the disarm, including the case of a pick at B + 2, which is
seen only at B + 3. Without it (``pipeline_flush_no_disarm``) the search stops on "a busy tag has
exactly one holder":

.. code-block:: text

   edge  1  first command taken (A), tag 0 of slice 0 is free
   edge  8  second command taken (B = A + 7), a cross-domain read enters stage 1 of slice 0
   edge 10  the read picks tag 0 (B + 2), its entry would be written at edge 15
   edge 11  the flush free lands (B + 3) while stage 4 holds the read's tag

The trace was taken with the earlier settle of seven cycles. At eight the one-thread search stops on
the same check after 264,456 states. The read's write lands after B, so the band's cancel cannot see
it. With the disarm the pick is seen
at edge 11, the free is dropped and the second command answers CANCELLED. Without it the next pick
of tag 0 would give the tag to a second read while the first is outstanding.

The cancel register sees a free one edge after it passes the crossbar register, so the second step
at B sees only frees that passed it by B − 1. A completion that reads the tag by A + 1 still hits and
frees it. By slot A that is a header in stage 1 at A, whose free passes the crossbar at A + 6. By an
early read, or a repeated one, it is a header in stage 0 in cycle A, whose free passes at A + 7, so
the settle had to rise to eight. The check "free of the flushed tag reaches the flush logic after the
second step" fails when a second step is accepted while such a free is still between the read and
the owner's bitmap. With a settle of seven (``pipeline_flush_early_settle_7``) it fails:

.. code-block:: text

   edge 12  first command taken (A), a last completion for tag 0 enters slice 1's west port register
   edge 13  its early read hits the live entry, the completion enters stage 1
   edge 14  its clear and the flush's clear land together
   edge 18  its free leaves stage 5
   edge 19  second command taken (B = A + 7) as the free passes the crossbar register

Without early reads, ``pipeline_flush`` passes at seven (1,441,224 states) as well as at eight.

Early read slot
===============

With ``EARLY_SLOT`` the model gets the west port register. A header is loaded into it at edge 0 and
moves to stage 1 at edge 1, a front hold keeps both registers, and a non-posted header takes its
credit as it leaves stage 0. A completion in the west port register asks its bank for an early read at
edge 1, the edge before slot A. The bank grants one early read per edge, and only when, in cycle 0,
no stage-1 completion that was not served early asks that bank, slot A is not booked by the previous
cycle's slot B, and no write lands on the word at edge 1. The RTL takes early requests in a rotating
order. The model leaves the order free (the rule parameter ``early_first``), which covers every
order.

The read is speculative. In cycle 1 it serves the slice's stage-1 completion only if that completion
has the same owner, index and domain and its raw fields matched the corrected ones. A served
completion needs no slot, is never refused and never shares a booked read. Its entry takes the slot-A
return path and reaches the return lane at edge 4, and a served last completion whose read hit clears
the valid bit at edge 2. The hit is taken after the clears of edge 1. A read that serves nothing
returns nothing and clears nothing.

Early reads that serve nothing come from the front holding a refused completion for the other bank,
and from one misread header (``MISREAD_HEADERS``). This is a last completion for bank 1 whose raw
function number names slice 0, as after a single-bit error that stage 0 corrects. It reads tag 0 of
bank 0 early and then reads bank 1 in its own slot.

Stage 0 holds one more header that can take a credit after ``np_ready`` falls, so the early-slot run
uses a margin of 2. With two tags, a request then enters only when the pool is full, so in that run
no crossbar free can meet a local release, and the cover for it is waived.

With ``EARLY_REPEAT`` a slot-A read also serves the slice's next header. When a stage-1 completion
that is not last is granted slot A in cycle c, and the west port register holds a header whose raw
owner, index and domain are the same, that header moves to stage 1 at edge c + 1 and takes the read
as its own early read. Its hit is the slot-A lookup after edge c + 1, its entry takes the early
return path, and if it is a last completion that hit, its clear lands at edge c + 2. After a last
completion the next header must see the clear, so it reads again. Without that rule
(``pipeline_early_repeat_last``) the search stops on "a busy tag has exactly one holder":

.. code-block:: text

   edge  7  last completion C1 for tag 0 enters slice 1's west port register, the read's write
            lands at edge 8, so C1 gets no early read
   edge  8  C1 enters stage 1 and is granted slot A, a duplicate C2 enters the west port register
   edge  9  C1 reads and hits, C2 enters stage 1 and takes the same read, which also hits
   edge 10  both clears land, and both completions carry the tag to a free

Two variants drop a rule of the early slot. In ``pipeline_early_clear_at_read`` the early read
clears on the raw header's last flag whether or not it serves, and the search stops on "a busy tag
has exactly one holder":

.. code-block:: text

   edge  1  cross-domain read in slice 0's west port register
   edge  4  the read picks tag 0, its entry is written at edge 8
   edge  8  misread header in slice 1's west port register, asking for tag 0 of bank 0
   edge  9  early read of tag 0 hits the read's entry, the header enters stage 1 for bank 1
   edge 10  the read served nothing, yet the valid bit is cleared under the live entry

In ``pipeline_early_on_booked_edge`` an early request may take an edge booked by the previous
cycle's slot B, and the search stops on "two reads of one bank at one edge":

.. code-block:: text

   edge  6  slice 0 takes a misread header, slice 1 a last completion C1 for tag 0, and the
            write of tag 0 is issued (it lands at edge 8)
   edge  7  the misread header's early read takes edge 7, C1 enters stage 1
   cycle 7  slot A (edge 8) meets the write, so C1 books slot B (edge 9)
   edge  8  a duplicate last completion C2 for tag 0 enters slice 1's west port register
   cycle 8  no stage-1 request asks bank 0, and C2 is granted edge 9, which C1 already has

A third variant, ``pipeline_early_margin_without_stage_0``, keeps a margin of 1. Three reads back to
back on slice 0 with two free tags leave stage 0 at edges 2, 3 and 4, and the third finds no credit.
This is the stage-0 row of the NP_MARGIN table (*Wivenhoe-RTR specification*, section "Non-posted
admission").

Read window of release 1.1
==========================

With ``WINDOW`` the pipeline model follows the tag path of release 1.1 (*Wivenhoe-RTR
specification*, section "Tag path"). Let g be the edge at which a completion leaves stage 1. The bank
reads its entry at one edge from g − 1 to g + 3, and the entry travels with the header to the
return-lane register at g + 4. Slots A and B, the return lane and the slice register are not used.
The window needs the RTL's edges and clear, so the write lands at edge 8 of its request, and the
free is formed from the return-lane register at edge 6, passes the crossbar register at 7 and lands
in the owner's bitmap at 9. The early slot is left out of the window runs. Edge g − 1 is reached
only by joining the read made at the edge before.

In a cycle c each bank holds the reads booked at edges c + 1 and c + 2, the reads granted in cycle
c − 1 that have no edge yet (in rank order), and the read made at edge c. The arbiter takes the
stage-1 completions in its order, so a completion refused longer goes first. Each completion is
handled as follows.

#. If a read of its index is still due (booked or granted in cycle c − 1), the completion joins it
   when it comes from the same slice with the same domain and no last completion has joined yet.
   Otherwise it is refused. It is also refused when a request for the same index is ahead of it in
   this cycle.
#. If no read of its index is due, it may join the read made at edge c under the same conditions and
   take that read's result at once. A last completion that joins a read that hit clears the valid
   bit at edge c + 1.
#. Otherwise it counts the usable edges of c + 1 to c + 4 and is granted when the count exceeds the
   reads granted in cycle c − 1 that still wait plus its rank. An edge is usable when no read is
   booked there and no write lands on the word of the requested index.

Edge c + 1 then goes to the read booked there, or else to the first read granted in cycle c − 1 that
can use it, or else to the first read granted in this cycle. The other reads of cycle c − 1 are
booked at the earliest usable edges of c + 2 and c + 3. A read serves every header still waiting for
its bank and index, and all of them take the hit that the read finds after the clears of its edge.
The band sees these writes in cycle c:

.. list-table:: Writes seen by the window's arbiter in cycle c
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Write
   * - c + 1
     - W2
   * - c + 2
     - W1
   * - c + 3
     - the slice's write register
   * - c + 4
     - the tag of the request in stage 4 (``tag_alloc_*``), also when that request stays in its domain
       and its write never comes

Two checks are added. "bank read after its deadline" fails when a read granted in cycle c − 1
finds no usable edge by c + 3, or when a completion leaves stage 5 (edge g + 4) without its entry.
"entry reached the slice with another completion" now fails when a read serves a header of another
slice or domain. The check on the read's edge against the write landing there is kept unchanged.
The lane check has no work to do, because each header has its own delay register.

Two runs check the window. ``pipeline_window`` has completions on both slices for bank 0, not-last
ones included, up to three headers in flight and no flush. ``pipeline_window_flush`` is
``pipeline_flush`` with the window. Its covers ask for a read booked at the last edge of its window,
a completion that joins a due read, a last completion that joins one, a completion that joins the
read of the edge before, a refusal behind a due read of the same tag, two reads granted to one bank
in one cycle, and a last completion that misses while its tag is still busy. The flush covers of
``pipeline_flush`` are all hit with the window as well. The covers for two grants in one cycle and
for a read booked at the last edge of its window are waived in ``pipeline_window_flush``, whose
completions all enter slice 1. The cover for a refusal by the count is waived at two tags, for the
reason given in section "What the models found".

We had to settle these points, which the specification leaves open.

* Rank counts the requests for the same bank ahead in the arbiter's order that do not join a read,
  whether or not they are granted. This is the cheaper reading of "its rank among this cycle's
  requests of the same bank", and it never grants more than the stricter one.
* Among several requests refused in the previous cycle, the one refused longest goes first. Ties
  and the remaining order are left free (the rule parameter ``rotate``), which covers any rotation.
* The read made at edge c is no longer due, so it refuses nobody. A request of another slice for
  that index is granted and reads at a later edge, after any clear of the read at c.
* A request behind a same-index request of the same cycle is refused even when it could join the
  read made at edge c.
* A read of cycle c − 1 that finds neither c + 2 nor c + 3 usable is not booked later. It fails the
  deadline check.
* Every read takes its hit after its edge. The RTL looks up a booked read's hit in the cycle before,
  with the clears of the edge applied, which gives the same result because no write may land on the
  word at that edge.

Each of four variants drops one rule of the window, and each stops on the check that guards that
rule. ``pipeline_window_late_read`` leaves edge c + 1 to this cycle's requests and only books the
reads granted in cycle c − 1, and the search stops on "bank read after its deadline":

.. code-block:: text

   edge  1  a cross-domain read enters stage 1 of slice 0 and gets tag 0 (write at edge 8)
   edge  4  a second one gets tag 1 (write at edge 11)
   edge  7  last completions for tags 0 and 1 enter stage 1 of slices 0 and 1
   cycle 7  edges 9 and 10 are usable, so both are granted, and neither can take edge 8
   cycle 8  edge 9 is left unused, the first read is booked at edge 10, and edge 11 has tag 1's
            write, so the second read has no edge left in its window

With the rule in place the two reads are made at edges 9 and 10.

``pipeline_window_share_after_last`` lets a completion join a read that a last completion has
already joined, and the search stops on "a busy tag has exactly one holder":

.. code-block:: text

   edge  1  a cross-domain read enters stage 1 of slice 0 and gets tag 0 (write at edge 8)
   edge  7  last completion L for tag 0 enters stage 1 of slice 1
   cycle 7  L is granted, edge 8 meets the write
   edge  8  a duplicate last completion D for tag 0 enters stage 1 of slice 1 and joins L's read
   edge  9  the read hits, and L and D both carry tag 0 towards a free

``pipeline_window_writes_at_grant`` places each read with the writes that W1 and W2 held at its
grant, as a band without the allocated index would, and the search stops on "bank read and write
hit one word at one edge":

.. code-block:: text

   edge  1  a cross-domain read enters stage 1 of slice 0 and gets tag 0 (write at edge 8)
   edge  3  a second one gets tag 1 (write at edge 10)
   edge  7  last completions for tags 0 and 1 enter stage 1 of slices 0 and 1
   cycle 7  both granted, neither can take edge 8
   cycle 8  slice 0's read takes edge 9, and slice 1's is booked at edge 10, because the band
            saw only W1 and W2 in cycle 7, when tag 1's write was still in the slice

With the rule in place slice 1's read is booked at edge 11, the last edge of its window.

``pipeline_window_flush_late_free`` forms the free after the parity check in cycle 7, two edges
later, so that it passes the crossbar register at g + 7. The search stops on "free of the flushed
tag reaches the flush logic after the second step":

.. code-block:: text

   edge  1  a cross-domain read enters stage 1 of slice 0 and gets tag 0 (write at edge 8)
   edge  8  first command taken (A), a last completion for tag 0 enters stage 1 of slice 1
   edge  9  its read hits (A + 1), its clear and the flush's clear land together at edge 10
   edge 13  its free is formed from the return-lane register
   edge 16  second command taken (B = A + 8) as the free passes the crossbar register

With the free formed at edge 6 of the header it passes the crossbar at edge 14 and cancels the
flush.

What the models found
=====================

With every rule below in place, both models pass. Apart from the counterexamples of the broken
variants, they showed these facts, which the specification can rely on.

* At most two crossbar frees reach one bitmap in a cycle. Frees leave stage 5 at a fixed edge, so the
  completions freeing into bitmap k in one cycle all left the front together and read bank k in slot
  A or slot B. The model passes with two free ports and fails with one. The same argument holds for
  four slices, so the four-slice case of R6 (five frees at once) cannot arise, and four crossbar
  ports leave room to spare.
* No free ever reaches a free tag. The holder check proves it, so the rule that the counter adds only
  bits that change is a safeguard that the design never needs.
* A refused completion is served in the next cycle when every write conflicts with every read
  (one bank word), but it can be refused twice in a row with two words. In the two-word
  counterexample slice 0 sends three cross-domain reads back to back and gets tags 2, 0 and 1, so
  bank 0 writes word 1, then word 0 twice. A completion for tag 2 on slice 1 takes slot B, and the
  next completion on slice 1, for tag 0, finds slot A booked and then both slots written. Round-robin
  allocation gives consecutive reads the two halves of one word, so this pattern is common. By the
  same reasoning, which the two-slice model cannot show, the fourth of four requests to one bank in
  one cycle also waits two cycles, because slot A of the next cycle already holds the previous slot-B
  read. A refused completion that goes first in the next cycle is therefore not always served in it.
* The one-cycle bound with one bank word holds only at the main run's size. With the RTL's edges the
  same run stops on "refused completion waited too long" (162,438 states on one thread). Reads of
  slice 0 enter stage 1 at edges 1 and 3 and write tags 0 and 1 at edges 8 and 10. Completions for
  word 0 enter stage 1 of both slices at edge 7. Slot A (edge 8) meets the first write, so slice 0
  books slot B and slice 1 is refused. In cycle 8 slot A is booked and slot B (edge 10) meets the
  second write, so slice 1 is refused again. With writes at edge 7 the same pattern needs four
  headers in flight, one more than the main run allows. The flush run keeps the one-cycle bound
  because its completions all enter slice 1.
* An earlier version of the pipeline model offered front holds for output credit and configuration
  as an input. At two headers in flight it reached exactly the same 684,848 states with and without
  them, so the model leaves them out. They only delay a header, provided a held header makes no read
  request.
* A same-domain read also waits for a credit, so a full pool stops it too. In the deadlock
  counterexample the read that held the front was a same-domain one.
* A duplicate completion that arrives after its tag was given to a new request of the same domain is
  restored to the new requester. The router cannot tell it from the new request's own completion.
  PCIe forbids a completer to send anything after the last completion, and round-robin allocation
  makes the window as late as possible, but the router does not detect it.
* Sharing a booked last completion is harmless under the model's own rule, where the free is a
  test-and-clear at edge 6. With ``SHARE_SKIPS_LAST`` cleared and that rule, the pipeline run still
  passes (1,204,616 states). Under the RTL's clear both completions of a shared read see the bit as
  it stands after the read edge, so a duplicate last completion that shared the read would hit and
  free as well. The exception for a booked last completion is needed only because the RTL clears at
  the edge after the read.
* A sharer takes no slot, so in its own cycle it never pushes another completion out of slot B. The
  one-cycle refusal bound of the main run holds with sharing, and that run reaches slightly fewer
  states with it (1,213,512) than without it (1,219,952).
* With the window and two tags, the count never refuses a request. The read order lets at most one
  read per index be due, so a request has at most one other read of its bank beside it, booked,
  waiting or ahead of it. Writes land on at most two of its four edges, so it always finds more
  usable edges than reads placed ahead of it. With ``GRANT_COUNTS`` cleared,
  ``pipeline_window`` reaches exactly the same 1,153,744 states. Deadlines can be missed there only
  by placing reads in the wrong order, which ``pipeline_window_late_read`` shows.
* With the window a completion is refused at most three cycles in a row in ``pipeline_window`` and
  at most twice in ``pipeline_window_flush``. Every refusal there comes from the read order of one
  tag. With four headers in flight, slice 1 was refused four cycles in a row (1,345,182 states at
  eight threads). A cross-domain read of slice 0 holds tag 0 and another holds tag 1. Last
  completions for both enter slices 0 and 1 at edge 7, and duplicates of tag 0's completion enter
  both slices at edge 8. Both duplicates wait for slice 0's read of tag 0 in cycles 8 and 9. In
  cycle 10 both have waited equally long, the free order takes slice 0's first, and slice 1's
  duplicate waits behind it for two more cycles. After that it has waited longest and goes first.
  The specification does not say how requests refused in the same cycle are ordered.

Rules for the specification
===========================

Each rule was decided while writing the models. The last column names the variant whose
counterexample shows what happens without it.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Rule
     - Variant
   * - A non-posted request takes its credit as it leaves stage 0. The counter equals the free bits
       minus the credits of requests that have no bit yet. The allocator sets the bit at edge 3.
     - ``pipeline_credit_at_allocation``
   * - ``westN_np_ready`` is loaded from the counter after the cycle's changes, and is high only
       while that value covers every request that can still take a credit after the signal falls.
     - ``pipeline_np_ready_from_old_count``
   * - The front never holds for a tag. Posted requests and completions pass a waiting read.
     - ``protocol_front_holds_for_tag``
   * - The allocator searches the registered bitmap. A tag freed at an edge can be allocated from the
       next cycle on.
     - (model structure)
   * - The arbiter treats a slot as taken when the bank writes the requested word (either half) at
       that edge. It needs the writes of both candidate edges, hence the two write registers.
     - ``pipeline_no_write_delay``, ``pipeline_entry_conflict``
   * - Data read in slot A waits one register beside the bank, so every entry reaches its slice at
       edge 5.
     - ``pipeline_no_return_register``
   * - The request refused longest is served first.
     - ``pipeline_fixed_priority``
   * - A header that the front holds for an output credit or a configuration cycle makes no bank read
       request in that cycle.
     - (needed for the held header to keep its timing)
   * - A completion whose index is at or above TAGS makes no bank read and is unexpected.
     - ``protocol_no_index_check``
   * - A completion whose stored target domain differs from its own domain is unexpected.
     - ``protocol_no_domain_check``
   * - A completion with an error status or without data is the last of its request.
     - ``protocol_last_by_byte_count``
   * - Valid bit and domain are sampled at the bank read, parity is checked in cycle 5, and the last
       completion's free is a test-and-clear of the valid bit beside the bank at edge 6. Only the
       completion that clears a set bit sends a free. A completion that read a set bit is restored
       even when the bit was cleared after its read, but it frees nothing.
     - ``pipeline_free_without_clear``
   * - The first flush step marks a tag stale only if it clears a set valid bit itself. At the edge
       at which a completion clears the same bit, the completion wins and the flush marks nothing.
       The second step frees only a stale tag.
     - ``pipeline_flush_races_free``
   * - The flush delay and the quiet time after reset are longer than any completion of a dropped
       read can still take to arrive (its completion time-out plus its time in the fabric).
     - ``protocol_one_step_flush``, ``protocol_no_quiet_time``
   * - An unexpected completion, a bad parity included, leaves the valid bit set. A tag whose last
       completion failed parity stays busy until both flush steps return it.
     - (follows from the two rules above)
   * - A duplicate completion is detected only while its tag has not been given to another request
       of the same domain.
     - ``protocol_late_duplicate``
   * - A completion whose slot A is booked by the previous cycle's slot-B read shares that read only
       when the booked read is not a last completion's. A duplicate last completion behind a booked
       one then reads at a later edge and finds the bit clear.
     - ``pipeline_share_last``
   * - Only a completion of the booking slice shares, and its entry returns on that slice's lane
       through the slot-A return register.
     - ``pipeline_share_other_slice``
   * - Only a completion of the booked read's domain shares, because the shared hit is the one of
       the booked read's domain.
     - ``pipeline_share_other_domain``
   * - The first flush step arms the owner's allocator at A + 3, and a pick of the tag disarms it.
       The second step frees at B + 3 only while the allocator is armed and the tag was not picked
       at B + 2.
     - ``pipeline_flush_no_disarm``
   * - An early read takes only an edge that no stage-1 request, booked slot-B read or write of its
       word uses.
     - ``pipeline_early_on_booked_edge``
   * - An early read serves only the stage-1 completion with its owner, index and domain, and the
       clear of a served last completion waits for that check.
     - ``pipeline_early_clear_at_read``
   * - NP_MARGIN counts the header in stage 0.
     - ``pipeline_early_margin_without_stage_0``
   * - A slot-A read serves the slice's next header for the same entry only when the read is not a
       last completion's.
     - ``pipeline_early_repeat_last``
   * - The second flush step comes at least eight cycles after the first, because a free that passes
       the crossbar register at A + 7 is seen by the cancel at A + 8.
     - ``pipeline_flush_early_settle_7``
   * - With the window, edge c + 1 goes to a booked read first, then to the reads granted in cycle
       c − 1, then to this cycle's, and the rest of cycle c − 1 are booked at c + 2 or c + 3.
     - ``pipeline_window_late_read``
   * - Once a last completion joins a read, no later header joins it.
     - ``pipeline_window_share_after_last``
   * - The band sees every write that can land in a read's window, from the allocated index in
       stage 3 on, when it counts and when it books.
     - ``pipeline_window_writes_at_grant``
   * - With the window, the free is formed from the return-lane register at edge 6 of the header and
       passes the crossbar register at edge 7.
     - ``pipeline_window_flush_late_free``

The RTL removes the same case in another way (*Wivenhoe-RTR interface*, section "Tag flush"). It
clears the valid bit at the edge after the bank read, before the parity check, so a completion that
reads its entry just before the first flush step still frees the tag. The first step clears the bit
whatever it shows, and the configuration unit then cancels the pending flush when a free of the tag
passes the free crossbar or a bank write of the tag lands. The second step of a cancelled flush
answers CANCELLED and frees nothing. A completion that fails parity sends no free, so a flush still
returns its tag. The model's stale rule is not what the RTL does. ``CLEAR_AFTER_READ`` selects the
RTL's clear but keeps the model's stale rule for the flush, and ``RTL_FLUSH`` (section "Flush of the
RTL") selects the RTL's flush.

Counterexamples and testbench cases
===================================

Every counterexample below, from a broken variant or from a cover, is a directed testbench case. The
states column gives how far the single-threaded search went before it stopped, which also tells how
short the trace is.

.. list-table::
   :header-rows: 1
   :widths: 20 8 40 32

   * - Variant
     - States
     - Scenario
     - Expected in the RTL
   * - ``protocol_no_index_check``
     - 78
     - A cross-domain read gets tag 0 of slice 0. A completion with slice 0's proxy ID of the
       target domain and tag TAGS (128 when TAGS = 128) arrives. Without the check it aliases
       entry 0 and is restored to the read's requester.
     - UNEXPECTED to the error port, poisoned. Tag 0 stays busy and the read's own completion is
       then restored.
   * - ``protocol_no_domain_check``
     - 78
     - A read from domain 0 into domain 1 gets tag t. A completion with the proxy ID of slice 0 in
       domain 0 and tag t arrives. Without the check it is restored.
     - UNEXPECTED, poisoned, nothing freed. The real completion from domain 1 is restored later.
   * - ``protocol_one_step_flush``
     - 20,629
     - Read A gets tag 0 and its completer delays the answer. A same-domain read moves the
       round-robin pointer. The first flush step hits tag 0. Read B then gets tag 0, and A's late
       completion is restored to B.
     - Between the two steps tag 0 is not allocated. A's late completion is poisoned and frees
       nothing. After the second step a new read gets tag 0 and is restored exactly.
   * - ``protocol_no_quiet_time``
     - 6,798
     - A read gets tag 0 and its completion is on its way when the router is reset. The first read
       after reset gets tag 0 again, and the old completion is restored to it.
     - ``westN_np_ready`` stays low for the quiet time. The old completion arrives in the quiet time
       and is poisoned. Reads after the quiet time are restored exactly.
   * - ``protocol_front_holds_for_tag``
     - 2,334
     - Two cross-domain reads take both tags. A third (same-domain) read waits in the front, and the
       completions that would free the tags are behind it in the same stream. Nothing can move.
     - More than TAGS reads from one port to a device on the same slice, with the completions and
       posted writes on the same west stream. ``westN_np_ready`` falls and rises, every header is
       delivered in order, and the pool is full at the end (R1).
   * - ``protocol_last_by_byte_count``
     - 161
     - A split read's first completion carries an error status. Counted by byte count alone it is
       not the last, and the tag never frees.
     - A UR or CA completion, and a completion without data, free the tag. The pool is full at the
       end (R5).
   * - ``protocol_late_duplicate``
     - 20,032
     - Read A's last completion is sent twice. A frees tag 0, read B gets tag 0 in the same domain,
       and the copy is restored to B.
     - A copy that arrives before the tag is reused is poisoned and frees nothing. The later case
       is outside what the router detects, and the testbench does not send it.
   * - ``pipeline_no_write_delay``
     - 8,598
     - Slice 0's cross-domain read writes its entry in word 0. Completions for bank 0 enter both
       slices together, and slice 1's goes to slot B, whose edge the write takes. Without the write
       registers the arbiter could not know it.
     - Completions for the request's word on both slices, timed so that a slot-B read would fall on
       the bank write's edge. The read is moved or refused, the bank model's read-during-write check
       stays quiet, and both are restored exactly.
   * - ``pipeline_entry_conflict``
     - 24,265
     - A completion for tag 1 is read at the edge that writes tag 0 of the same word, because the
       arbiter compared entries instead of words.
     - The slot counts as taken. A stray completion for a free tag is poisoned.
   * - ``pipeline_no_return_register``
     - 1,428
     - Completions for bank 0 enter slices 0 and 1 together. Slice 0 reads in slot A, slice 1 in slot
       B. Next cycle slice 1 takes a completion for idle bank 1, read in slot A at the same edge.
       Both entries need slice 1's lane at once.
     - Both entries return in consecutive cycles with their own completions, and the restored IDs,
       tags and ports are exact (R2).
   * - ``pipeline_fixed_priority``
     - 62,674
     - Slice 0's write takes slot A. Completions for bank 0 on both slices in one cycle: slice 0
       gets slot B and slice 1 is refused. Next cycle slice 0 sends another completion for bank 0
       and, with a fixed order, wins again.
     - The refused completion of slice 1 goes first in the next cycle and is served.
   * - ``pipeline_one_free_port``
     - 1,021,375
     - Two cross-domain reads of slice 0 hold tags 0 and 1. Their last completions enter slices 0
       and 1 in one cycle, and both frees reach slice 0's bitmap at one edge.
     - Both frees land and the count rises by two. Repeat with a released same-domain tag at the
       same edge (R6).
   * - ``pipeline_np_ready_from_old_count``
     - 155
     - With ``np_ready`` loaded from the old count, two requests back to back leave the count at 0
       with ``np_ready`` still high, and the next request takes a credit that does not exist.
     - Non-posted requests every cycle and no completions. Exactly TAGS are admitted before
       ``westN_np_ready`` falls, and no allocation fails.
   * - ``pipeline_credit_at_allocation``
     - 5
     - With the credit taken at allocation, three requests back to back pass with two free
       tags, and the third finds no tag at cycle 2 (seen with the counter check removed).
     - As above, with the pool two tags from empty when the burst starts.
   * - ``pipeline_free_without_clear``
     - 547,451
     - A last completion for tag 0 on slice 1 reads its entry. The first flush step clears the valid
       bit before the completion leaves stage 5. The completion still sends a free, and the stale
       mark holds the tag as well.
     - The completion is restored and frees tag 0, which cancels the pending flush. The second
       step answers CANCELLED and frees nothing, and the next allocations hand tag 0 to one request
       at a time.
   * - ``pipeline_flush_races_free``
     - 547,422
     - The first flush step for tag 0 lands at the edge at which a last completion clears the same
       valid bit. Both act: the completion frees and the flush marks the tag stale.
     - The completion frees the tag, which cancels the pending flush. The second step answers
       CANCELLED and frees nothing.
   * - ``pipeline_refused_completion_steps_aside``
     - 724,452
     - A refused completion on slice 1 steps aside into a retry register and the next completion
       passes it, so the two leave in the wrong order.
     - A refused completion holds the front, nothing behind it passes, and decisions leave in west
       order.
   * - ``pipeline_two_words`` with a one-cycle wait bound
     - 255,232
     - Three back-to-back cross-domain reads get tags 2, 0 and 1. A completion for tag 2 and then one
       for tag 0 arrive on slice 1. The second is refused in two consecutive cycles.
     - The second completion holds the front two cycles, is served in the third, and is restored
       exactly. Order is kept.
   * - ``pipeline_share_last``
     - 107,195
     - Slice 0's cross-domain read gets tag 0. While its write is in the second write register, a
       last completion for tag 0 on slice 1 is pushed to slot B. A duplicate last completion on slice
       1 in the next cycle shares the booked read, so both hit and both carry the tag to a free.
     - The duplicate takes a slot of its own one edge later, finds the bit clear, and is unexpected
       and poisoned. The first completion is restored and frees the tag once.
   * - ``pipeline_share_other_slice``
     - 28,438
     - In one cycle a completion for tag 0 on slice 0 reads in slot A and a part completion for tag
       0 on slice 1 is booked for slot B. Slice 0's next completion for tag 0 shares slice 1's read,
       and its entry returns on slice 1's lane, so slice 0's completion reaches stage 5 without it.
     - Slice 0's completion takes slot B of the next edge or is refused, and both slices restore
       their own completions.
   * - ``pipeline_share_other_domain``
     - 774,100
     - As in ``pipeline_share_last``, a part completion for tag 0 on slice 1 is booked. In the next
       cycle a last completion for tag 0 from another domain on slice 1 shares the read, hits with
       the booked read's domain, clears the bit and would free the tag.
     - The completion from the other domain takes a slot of its own and is unexpected and poisoned.
       The tag stays busy, and the real last completion is restored and frees it.
   * - ``pipeline_flush_no_disarm``
     - 179,430
     - The first flush step finds tag 0 free. A cross-domain read enters stage 1 at B and picks the
       tag at B + 2. The second step's free lands at B + 3 under it.
     - First step on a free tag, then cross-domain reads accepted from A to B − 1 that get the tag.
       The second step answers CANCELLED and frees nothing, and every read keeps its tag and has
       its completion restored.
   * - ``pipeline_early_clear_at_read``
     - 390,641
     - A misread header reads a live entry of tag 0 early. It serves nothing, but the clear lands
       and the tag is left busy with no holder.
     - A completion with a single-bit error in the function number, sent while the named tag is
       live. It is routed for its own bank, and the live entry's own completion is restored and
       frees the tag.
   * - ``pipeline_early_on_booked_edge``
     - 217,966
     - A last completion books slot B behind a write. A duplicate in stage 0 in the next cycle sees
       no stage-1 request and is granted the booked edge.
     - The duplicate's early request is not granted. It reads in a slot of its own, finds the bit
       clear and is unexpected.
   * - ``pipeline_early_margin_without_stage_0``
     - 5,487
     - With a margin of 1, three reads back to back with two free tags, and the third leaves stage 0
       with no credit.
     - As for ``pipeline_np_ready_from_old_count``.
   * - ``pipeline_early_repeat_last``
     - 389,705
     - A last completion reads its tag in slot A, and a duplicate behind it takes the same read as its
       early read. Both hit and both free the tag.
     - The duplicate reads at a later edge, finds the bit clear and is unexpected. The first is
       restored and frees the tag once.
   * - ``pipeline_flush_early_settle_7``
     - 148,096
     - The first flush step is taken as a last completion for the tag enters the west port register.
       Its early read hits at A + 1, and its free passes the crossbar at A + 7, the edge of the second
       step.
     - With the second step at A + 8 the free cancels the flush, which answers CANCELLED and frees
       nothing.
   * - ``pipeline_window_late_read``
     - 70,965
     - Cross-domain reads of slice 0 get tags 0 and 1 of one word, with writes at edges 8 and 11.
       Last completions for tags 0 and 1 enter slices 0 and 1 at edge 7. Both are granted, and the
       second needs edge 9 or 10 to be made before tag 1's write.
     - Reads at edges 9 and 10, never at 8 or 11. Tag 0's completion is restored and frees the tag.
       Tag 1's, which arrives before its entry is written, is unexpected and frees nothing.
   * - ``pipeline_window_share_after_last``
     - 64,650
     - A last completion for tag 0 enters slice 1 at edge 7, one edge before tag 0's write lands, and a
       duplicate follows at edge 8 on the same slice, while the first one's read still waits.
     - The duplicate is refused until the first read is made at edge 9, reads later, finds the bit
       clear and is unexpected. The first is restored and frees the tag once.
   * - ``pipeline_window_writes_at_grant``
     - 137,114
     - As in ``pipeline_window_late_read``, with tag 1's write at edge 10. The second read must not be
       booked at edge 10.
     - Reads at edges 9 and 11, no read of the word at 8 or 10, and the bank's read-during-write
       assertion stays quiet. Both completions are restored and free their tags.
   * - ``pipeline_window_flush_late_free``
     - 971,590
     - The first flush step is taken at A as a last completion for the tag enters stage 1. Its read
       hits at A + 1 and its free passes the crossbar at A + 6. Second step at A + 8.
     - The free cancels the flush, which answers CANCELLED and frees nothing. Repeat with the read
       at every edge of the window around A.
   * - ``pipeline`` (cover)
     - n/a
     - A cross-domain read is written into a tag while a second last completion of the tag's
       previous owner is still between its bank read and stage 5.
     - The old copy is poisoned or frees nothing, and the new owner's valid bit stays set.
   * - ``protocol`` (cover)
     - n/a
     - A tag entry takes a parity error before its last completion arrives.
     - TAG_PARITY, poisoned, nothing freed. The tag stays busy until both flush steps return it.

What the models leave out
=========================

The message model has requesters on slice 0 only, because the pools of two slices never interact at
message level, and completions enter on the owner's stream, because no front holds for a tag. It does
not time anything: admission, write and free are single steps, and the pipeline model covers the
cycles between them. It treats the flush delay and the quiet time as long enough by assumption, and
it lets a duplicate arrive only before its tag is reused, except in ``protocol_late_duplicate``. A
forged completion for a tag that a read into the same domain holds is not modelled, since nothing
distinguishes it from the real one.

The pipeline model has no west skid buffer, and only the early-slot run has the stage-0 register.
Elsewhere a header enters stage 1 directly and its ``np_ready`` margin is 1, where the
specification's NP_MARGIN of 4 also counts the skid buffer and stage 0. It has no output queue, east
backpressure or configuration writes, which only delay the front, and no stages 6 and 7, in which
nothing touches a tag. Order is checked as headers leave stage 5. Completions with an index at or
above TAGS make no bank read and are left to the message model. Only slice 0 writes its bank, since
bank 1 would behave the same, and only tag 0 of slice 0 is flushed. The main run has one bank word,
so every write conflicts with every read. The two-word run needs four headers in flight to show the
double refusal, and to stay inside five minutes on three threads it drops the flush, completions on
slice 0, reads of bank 1 and completions that are not last. With them it reached 4,021,996 states in
384 s, over the limit on a loaded machine. So the two-word run never shares a read, and sharing is
checked with one bank word only, where the booked read and its sharer read one index and so meet the
same writes. The arbiter's rotating order among equally old requests was not modelled, and the model
has two slices, so the refusal bounds above are those of two slices.

The RTL's clear is checked in ``pipeline_clear_after_read`` with the model's stale rule for the
flush, and in ``pipeline_flush`` with the RTL's cancel and disarm. A completion that fails parity is
still modelled as one that is not last, which clears nothing, whereas the RTL clears the bit for a
last completion that fails parity and leaves the tag to the flush. Completions from another domain
are offered only in ``pipeline_clear_after_read``, only as last completions and only for tag 0.

The flush runs and the early-slot run take completions on slice 1 only and read bank 1 only for the
misread header, to stay inside five minutes on three threads. The flush run with completions on both
slices (and no completions that are not last) passed at 4,836,456 states in 362 s with a refusal
bound of two cycles, and the early-slot run with completions on both slices was stopped after 900 s at
7.6 million states. The run with both rules, ``pipeline_flush_early``, fits only with three headers in
flight, no completions that are not last and no misread header. At that size no completion is ever
refused, so its refusal covers are waived (``REFUSALS``), and neither an early read that serves
nothing nor a repeated read of a last completion can occur. With completions that are not last and
the misread header it was still running after 300 s. Repeated reads are therefore checked fully only
in ``pipeline_early``, without the flush.

The flush run flushes tag 0 of slice 0 only and models whether the second step frees, not the status
it answers. The early-slot run has one kind of misread header. A header that only looks like a
completion in its raw form, such as a corrupted posted write, is not modelled, since its early read
serves nothing, as the misread header's does. The RTL's rotating order of early requests is left
free, and with a margin equal to the pool a request enters only when every tag is free.

The model has no front hold for an output credit or a configuration cycle, and a header held for
one makes no read request, so it does not stop an early grant to its bank. Under such a hold the
stage-1 header in cycle 1 would be an older one than the header that the early read was made for.
The RTL removes this case by registering ``tag_req_early`` only when stage 0 moves to stage 1 at that
edge, so a held front has the flag low and the early read serves nothing. The model serves by
comparing the early read's slice, index and domain with the stage-1 completion, which agrees with the
RTL wherever the front moves, and the RTL's rule under a hold is not checked here.

The window runs have no early read, so the early grant of release 1.1 (an edge that no due read can
use) is not checked. Edge g − 1 is reached only by joining the read of the edge before. They have
one bank word and two tags, where the count never refuses (section "What the models found"), so the
grant rule's claim that every granted read meets its deadline is checked only at a size where it
holds without the count. Variant searches with three tags and two words, at three and four headers
in flight, were still running after 200 to 280 s, so no checked run was tried at that size. The
window's parity check is not modelled, and a
completion that fails it is modelled as one that is not last, as before. The entry's arrival at the
pins at edge g + 5 and the restore in cycle 7 are not modelled, because nothing there touches a tag.
