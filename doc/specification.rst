==========================
Wivenhoe-RTR specification
==========================

Wivenhoe-RTR is the address and tag router of a 64-lane PCIe 5.0 multi-host fabric switch. The switch
serves up to eight host domains over sixteen x4 ports, and every TLP header it carries passes through
this block once. The router maps addresses and requester IDs through per-domain tables to a destination
port. It gives a non-posted request that crosses domains a proxy requester ID and tag, and it restores
the original values when the completions come back. The block is built in ASAP7 for 1.1 GHz
(0.909 ns) and holds about 100,000 cells, twelve SRAMs and the analog group's thermal sensor.

The block is four identical slices (``rtr_slice``, instances ``u_slice0`` to ``u_slice3``) and a band
of shared logic at the top level (``wivenhoe_rtr``). Each slice serves four ports. It takes one header
per cycle on its west edge and gives one decision per cycle on its east edge, eight cycles later. The
band holds what the slices share: the four tag banks with their arbiters and crossbars, the
configuration unit, the sensor sequencer and the sensor. Port lists, word formats, routing rules and
the register map are given in the *Wivenhoe-RTR interface*, and this document does not repeat them.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Module
     - Level
     - Work
   * - ``rtr_decode``
     - slice
     - SEC-DED check of the west header, TLP type decode, proxy-completion test
   * - ``rtr_addr_route``
     - slice
     - window compare, address table (256x64 SRAM), translation add, limit and mask checks
   * - ``rtr_id_route``
     - slice
     - bus offset, ID table (256x32 SRAM)
   * - ``rtr_tag_alloc``
     - slice
     - free bitmap and free counter of the slice's proxy tags, round-robin search
   * - ``rtr_decision``
     - slice
     - header rewrite, poison, output SEC-DED, error log
   * - ``rtr_out_queue``
     - slice
     - eight-entry output queue ending in the east port register, output credits
   * - ``rtr_tag_xbar``
     - top
     - the four tag banks, the delay lines and return lanes to the slices, the free crossbar
   * - ``rtr_tag_bank``
     - top
     - one bank: the 128x64 SRAM, the write registers W1 and W2, the valid bits and target domains,
       the hit of each read
   * - ``rtr_tag_arbiter``
     - top
     - the read order of one bank: grants, booked edges, earliest deadline first
   * - ``rtr_config``
     - top
     - management packets, broadcast of table and register writes, tag flush
   * - ``rtr_sensor_seq``
     - top
     - conversion timing, sensor codes and alarm, trip synchronizer

SRAMs, clock gates and synchronizers are used only through the wrappers ``rtr_sram_256x64``,
``rtr_sram_256x32``, ``rtr_sram_128x64_2p``, ``rtr_clock_gate`` and ``rtr_sync``. The slice number
comes from the input ``slice_id``, tied at the top, so the four instances share one netlist and one
abstract.

Line rate
=========

A slice serves four x4 ports at 32 GT/s. With 128b/130b encoding one port carries
4 × 32 × 128/130 / 8 = 15.75 GB/s in each direction, so a slice receives at most 63.0 GB/s. TLPs that
take 64 bytes of link time each arrive at most 63.0 / 64 = 0.98 G times a second. One header per cycle
at 1.1 GHz is therefore line rate for TLPs of 64 bytes and up, with about 12% to spare. We spend that
spare on the few cycles in which a slice's front holds for a configuration write or a refused tag bank
read.

Slice pipeline
==============

A slice is a fixed-latency pipeline. A header that enters the west port register at edge 0 has its
decision loaded into the east port register at edge 8, whatever its type. Headers therefore leave in
the order they came, and no reorder buffer is needed. Only the front of the pipeline (the west port
register and the stage-1 register) can hold. Every later stage, and every SRAM read, advances each
cycle without a stall signal.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Cycle
     - Work
   * - 0
     - SEC-DED check and correction of the 176-bit header, type decode, read of the domain registers,
       proxy-completion test, output credit check
   * - 1
     - window compare and segment select, or bus offset. Table addresses set up. Tag bank read request
       sent to the band and arbitrated in the same cycle, with the completion's last flag worked out
       beside it. Front hold decided. A non-posted header takes a credit from the free-tag counter as
       it leaves stage 0. The bank may read the entry at any edge from 1 to 5.
   * - 2
     - table SRAM reads (address at edge 2), tag allocation (round-robin find-first-free and bitmap
       update)
   * - 3
     - SEC-DED correction of the table entries. The allocated index leaves for the band
       (``tag_alloc_*``).
   * - 4
     - 64-bit translation add, limit and source-port mask checks, cross-domain decision. Tag bank
       write issued (registered at edge 5). A tag that will not be sent out is released.
   * - 5
     - header rewrite (translated address, proxy ID and tag, local bus), poison. A proxy completion's
       restored fields are left zero, and the decision of its error case is prepared beside it.
   * - 6
     - output SEC-DED encode of both. The band forms the free of an expected last completion from
       its return-lane register.
   * - 7
     - the bank entry arrives at edge 7: parity check, restore of requester ID, tag and port, check
       bits updated for the restored fields, or the error decision chosen. Error log. Write into the
       output queue, or bypass into the east port register at edge 8

The west port is a two-entry skid buffer, so ``westN_ready`` comes from a register and never depends
on ``westN_valid``. The front holds for exactly three reasons: the output queue has no free credit, a
configuration operation owns the front (one cycle for a table access, until the pipeline has drained
for a domain register write), or the tag bank read of a completion was refused. It never holds for a
tag, because a full tag pool would then block the very completions that free tags.

Routing
=======

Every header carries its domain and source port beside the TLP. The domain selects the per-domain
registers (window, segment size, bus base, proxy IDs, upstream and error ports) and one of the eight
32-entry partitions of each table, indexed by {domain, offset}.

Memory, IO and atomic requests are routed by address. The window of a domain is 32 segments of
2\ :sup:`seg_shift` bytes each, starting at the window base. The segment's address table entry gives
the destination port, the target domain, a translation offset in MiB, the source ports allowed to use
it and a limit inside the segment. The translated address leaves in the 3DW format when it is below
4 GB and in the 4DW format otherwise, so a translation can move a request across the 4 GB line in
either direction.

Configuration requests, completions that are not proxy completions, and ID-routed messages are routed
by bus number. The bus offset from the domain's bus base selects the ID table entry, which gives port,
target domain and local bus. Other messages go to the domain's upstream port unchanged.

When a non-posted request crosses into another domain, its requester ID is replaced by the proxy ID of
this slice in the target domain, and its tag by the proxy tag. Each slice has its own proxy requester
ID in every domain (the domain's proxy bus and device, with the slice number as function number). The
proxy tag is an 8-bit tag equal to the tag index, which is legal for completers with and without
10-bit tag support, for any TAGS from 128 to 256. Posted requests that cross keep their requester ID.

Tag path
========

The tag path is the one place where the slices meet in the middle of a header's flight, and it sets
the floorplan.

A cross-domain non-posted request gets its tag at cycle 2 and writes {original requester ID, original
10-bit tag, source port, parity} into its own slice's bank at that index. Bank k is written only by
slice k. The write is registered at edge 5 of the header and passes two more registers in the band
(W1 and W2), so the SRAM word, the valid bit and the 3-bit target domain that sit beside each tag in
flip-flops are all set at edge 8.

A completion whose requester ID is one of its domain's proxy IDs names the owner slice in its function
number and the index in its tag. Its slice sends {owner, index, domain} from the stage-1 register,
with a flag that tells whether the completion is the last of its request, and the owner's bank answers
with a grant in the same cycle. A refused request holds its slice's front and asks again in the next
cycle, ahead of newer requests.

The entry is used only in the header's last cycle. Let edge g be the edge at which the header leaves
stage 1 (edge 2 when the front did not hold). The bank reads the entry at one edge from g − 1 to
g + 3, which is edges 1 to 5 of a header that was not held. The result waits in the band and reaches
the slice's return-lane register at edge g + 4 and the slice's pins at edge g + 5 (edges 6 and 7),
where cycle 7 checks the parity, restores the requester ID, tag and port, and updates the check bits.
A completion's read window is therefore five edges wide, and the 8-cycle latency does not change.

Read order of one bank
   Each bank serves one read per edge. In a cycle c the bank knows four kinds of read that are still
   due: reads booked at edges c + 1 and c + 2, reads granted in cycle c − 1 that have no edge yet
   (due by c + 3), requests of this cycle (due by c + 4), and early reads (below). The edge c + 1 goes
   to the first of these that can use it, in that order, which is earliest deadline first. The reads
   of cycle c − 1 that did not get edge c + 1 are booked at the earliest usable edges of c + 2 and
   c + 3 in cycle c. Placing only the next edge's read in the request cycle keeps the request and
   grant loop short.

Grant
   A request of cycle c counts the usable edges of c + 1 to c + 4: an edge is usable when no read is
   booked there and no bank write lands on the requested word at that edge. The request is granted
   when that count exceeds the number of reads granted in cycle c − 1 that have no booked edge
   (including the one that takes edge c + 1 in this cycle) plus its rank, the number of this cycle's
   requests of the same bank ahead of it in the arbiter's order. A request ahead counts even when it
   shares a read or is refused, which keeps the compares of those rules out of the grant loop. The
   order puts requests refused in the previous cycle first and the rest after them. Within each group
   it starts at slice (k + 1) mod 4 in the cycle after edge R + k, where R is the first edge that
   samples ``rst_n`` = 1, and goes up in slice number. A request served by its early read is not a
   request here. The reads granted in cycle c − 1 keep the rank that they were granted with, and take
   edge c + 1 and then the earliest usable edges of c + 2 and c + 3 in that rank. Every read that is
   granted this way is served by its deadline (Hall's condition, since each read's usable edges exceed
   the reads placed ahead of it). This cycle's requests take edge c + 1 in their order before their
   grant is known, which keeps the count off the read address. A request that takes it and is then
   refused leaves the edge unused, which the requests behind it have allowed for, since it counts in
   their rank.

Writes seen ahead
   The owner sends the index that its allocator handed out from the stage-3 register
   (``tag_alloc_*``), five edges before the bank write of that header can land at edge 8. The band
   keeps these indices in registers that advance with the header, and replaces them with the real
   writes in W1 and W2. Every write that can land in a request's window is therefore known, and a read
   is never booked at an edge at which a write lands on its word. A write that never comes (a
   same-domain request releases its tag) only costs that edge for that word.

Sharing a read
   Split completions of one read arrive back to back on one slice and all read the same entry. A
   request shares a read (the read made at edge c for a granted request, a booked read, or a read
   granted in cycle c − 1) when it comes from the same slice with the same index and domain, and no
   last completion made or joined that read. The read made at edge c can be shared but is no longer a
   due read. An early read is never shared, because it may serve nothing. The sharer needs no edge of
   its own and is granted at once. A last completion may join, and then no later header shares that
   read, so that a duplicate last completion behind it reads the bank at a later edge and finds the
   valid bit clear.

Order of reads of one tag
   A request whose index equals that of a read still due from its own slice that it cannot share
   (another domain, or a last completion made or joined it) is refused until that read has been
   made. Reads of one tag from one slice therefore reach the bank in the order in which their
   headers were granted, and every read sees the valid bit as it stands after its own edge. Reads of
   one tag from two slices, which only a faulty completer causes, are not ordered against each other:
   whichever reads first finds the entry. Comparing only within a slice keeps the grant loop short.

Early read
   A bank also reads early for headers still in a slice's west port register. A header whose raw Fmt
   and Type say completion, whose tag bits 9 and 8 are clear and whose raw requester bus equals the
   proxy bus of any enabled domain sends {owner, index, domain} from its raw fields (``tag_early_*``),
   registered with the header. The bank grants one such request at edge c + 1 when no due read, and no
   request of this cycle (also one that shares a read or is refused), can use that edge, no due read
   or request of this cycle with the same index comes from the same slice, and no write lands on the
   word. The early requests are taken in the rotation of the grant order, without its refused group.
   The read is speculative. It serves the header only if the header enters stage 1 at that edge as a
   tag request that needed no correction, which the slice flags on ``tag_req_early``. A served request
   needs no edge and is granted at once. A read that serves nothing returns nothing and clears
   nothing. The bus test keeps an ID-routed completion from taking the edge that a proxy completion
   behind it needs.

Over seeds 1 to 16 of the workload run every slice makes 6,000 decisions in the 6,000-cycle window,
so no cycle is lost (release 1.0 lost 10, two of them at seed 1, because a read had to come at edge 1,
2 or 3). The seed-1 burst that cost release 1.0 its two cycles was eight reads of one bank from
headers taken in four consecutive cycles (run record *Throughput with the read window*).

A read hits when its index is below TAGS, the valid bit is set and the stored domain equals the
completion's domain, all taken as they stand after the read edge. A booked read has its hit looked up
in the cycle before its edge, with the clears that land at that edge applied, so that a read at the
last edge of a window has only the return multiplexer between the bank and the lane register. Any
other read looks its hit up after the read edge, since its result waits at least two registers.

The band keeps one delay line per slice: registers loaded at edges g to g + 4 of each header, which
advance with it, the last of which is the return-lane register. A read loads the register of every
header it serves at the edge after the read, so each entry reaches its slice at its header's fixed
edge, and one return lane per slice is enough, whatever edge the read used.

A completion is the last of its request when its status is not Successful Completion, when it carries
no data, or when its byte count plus lower address bits [1:0] is at most four times its length. When
the read of a last completion hits, the bank clears the valid bit at the next edge (edge 2 to 6 of
the header, after a read at edge 1 to 5), long before the slice checks the entry's parity. A last
completion that joins the read in flight, or that its early read serves, is known only late in its
stage-1 cycle. The bank then holds the clear for one edge in a pending register, lets it land an edge
later, and applies it to every read made in between by an index compare, so those reads also find
the bit clear. A second
last completion for the same tag, which only a faulty completer sends, reads the bank after the first
(section Order of reads of one tag above) and therefore finds the bit clear however close behind it
comes. It is unexpected and frees nothing.

An expected last completion (a hit with good parity) frees the tag. The band forms the free from the
return-lane register at edge 6 (hit, last flag and the entry's parity), registers it in the free
crossbar at edge 7, and a register at the owner's pins passes it to the owner's bitmap at edge 9, the
same edges as in release 1.0 (*Wivenhoe-RTR design review*, row W4). The free leaves the valid bit
alone, since the bank read has already cleared it. The bitmap takes up to four crossbar frees, the
local release and one flush free in one cycle, and the free counter adds only bits that actually
change from busy to free, one edge after they land, so a double free cannot inflate it. The allocator
searches round-robin from the tag after the last one it allocated, so a freed tag is reused as late
as possible. A tag freed by a completion is written again no earlier than nine edges after that
completion cleared its valid bit.

Output credits
==============

A header takes an output credit when it leaves the front (the decision is made in cycle 1 and the
counter changes at edge 2). The credit returns at the edge at which its decision is popped from the
east port register, which is edge 9 at the earliest, and the front can use it again in cycle 9. The
credit loop is therefore 8 cycles, and 8 credits sustain one header per cycle while ``eastN_ready``
stays high. The output queue has 8 entries including the east port register, one for every credit.
While ``eastN_ready`` is low, the headers already past the front (at most 8) all find a queue entry,
which they must because the back stages cannot stall.

``eastN_ready`` drives the east register's load, the queue pop and the credit counter directly. A
registered copy would return the credit one edge later and stretch the loop to 9 cycles, which gives
8/9 of line rate (0.98 G headers/s). The direct path has 909 − 365 − 30 = 514 ps inside the block,
after the 365 ps outside and the 30 ps setup uncertainty.

Non-posted admission
====================

The ingress cluster keeps posted requests, non-posted requests and completions in separate queues, as
PCIe requires, and offers a non-posted request only in a cycle in which ``westN_ready`` and
``westN_np_ready`` are both high. Posted requests and completions always pass. Completions can then
free tags while reads wait, and posted writes are never stuck behind reads. This follows the
convention of *TwinCastle: A Multi-processor North Bridge Server Chipset* (section "I/O Performance"),
where non-posted requests do not block the head of the line.

``westN_np_ready`` is a register. It is high when the quiet timer has expired, ``eastN_np_space`` is
high and the free-tag counter, after this cycle's changes, is at least NP_MARGIN. NP_MARGIN counts
the non-posted headers that can still take a tag after the signal falls:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Where the header can be
     - Headers
   * - the two entries of the west skid buffer
     - 2
   * - stage 0
     - 1
   * - accepted during the signal's one-cycle round trip
     - 1
   * - NP_MARGIN
     - 4

Every non-posted header takes its counter credit as it leaves stage 0, so with at least 4 free tags
at the check, the allocator always finds a tag at cycle 2.

The scheduler holds ``eastN_np_space`` high only while it can still accept NP_RESERVE more non-posted
decisions from the slice. NP_RESERVE covers every non-posted header that can still reach ``eastN``
after ``eastN_np_space`` falls:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Where the header can be
     - Headers
   * - not yet counted at the front (NP_MARGIN)
     - 4
   * - the stage-1 register
     - 1
   * - the back stages 2 to 7
     - 6
   * - the output queue with the east port register
     - 8
   * - the edge at which ``eastN_np_space`` is sampled into ``westN_np_ready``
     - 1
   * - NP_RESERVE
     - 20

The back stages and the queue together hold at most 8 headers (the output credits), so the true worst
case is 14 and NP_RESERVE leaves 6 of margin. With this reserve ``eastN_ready`` never needs to wait
for non-posted credit. A blocked read at the head of the output queue would otherwise hold the posted
writes and completions behind it, and two ports waiting on each other's completions would deadlock.

Sizes
=====

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Quantity
     - Value
     - Derivation
   * - header check bits
     - 9
     - 167 data bits need r = 8 Hamming bits (2\ :sup:`8` = 256 ≥ 167 + 8 + 1, while 2\ :sup:`7` = 128 < 167 + 7 + 1), plus
       one overall parity bit. 167 + 9 = 176.
   * - decision check bits
     - 9
     - 165 data bits, r = 8, plus parity. 165 + 9 = 174.
   * - address entry check bits
     - 7
     - 57 data bits, r = 6 (64 ≥ 57 + 6 + 1 exactly), plus parity. 57 + 7 fills the 64-bit word.
   * - ID entry check bits
     - 6
     - 26 data bits, r = 5 (32 ≥ 26 + 5 + 1 exactly), plus parity. 26 + 6 fills the 32-bit word.
   * - TAGS per slice
     - 256 (128 allowed)
     - Read data returning to a slice's four ports is at most 63.0 GB/s, or 63 KB over a 1 us round
       trip. Reads of 512 bytes then need 123 tags in flight and reads of 256 bytes need 246, so
       128 tags cover 512-byte reads and 256 tags cover 256-byte reads at full bandwidth. The
       choice between them is made below.
   * - latency
     - 8 cycles
     - the pipeline table above, west port register to east port register
   * - output queue
     - 8 entries
     - the 8-cycle credit loop
   * - NP_MARGIN
     - 4
     - the table above
   * - NP_RESERVE
     - 20
     - the table above
   * - tag state in the band
     - 4,096 flip-flops
     - 4 banks × 256 tags × (1 valid bit + 3 domain bits) at TAGS = 256

Tag count
---------

Bandwidth allows either 128 or 256 tags, so the block was synthesized at both sizes. The first syntheses
gave these cell counts, against the planning estimate of 20,000 cells for a slice and 10,000 for the
shared logic.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Level
     - TAGS = 128
     - TAGS = 256
     - Plan
   * - slice
     - 16,102
     - 18,776
     - 20,000
   * - shared logic
     - 14,555
     - 24,461
     - 10,000
   * - block, four slices and the shared logic
     - 78,963
     - 99,565
     - 90,000

The shared logic is above its estimate at either size, because every tag has a valid bit and a 3-bit
target domain in flip-flops, with their decode and compare logic beside the banks. We chose
TAGS = 256. Its slice is the nearer to the planned 20,000 cells, and the whole block, at about 99,600
cells against 79,000, is also the nearer to the planned 90,000. It keeps 256-byte reads at full
bandwidth as well.

Live configuration
==================

Route tables are rewritten while traffic runs, in the way routes are overwritten on a running network
in *A Multicore Communication SoC with PCIe* (section "PEARL network route construction"). The
configuration unit decodes one management packet at a time, computes the SEC-DED bits of a table
entry once, and broadcasts the write to all four slices through registers of equal depth. Every slice
sees it at the same edge and holds its front for the same cycle. A table write uses the SRAM port when
that bubble reaches cycle 2, so headers ahead of the bubble read the old entry and headers behind it
read the new one, and all four slices change at the same edge.

A domain register write drains instead. Each slice holds its front until every header past stage 0
has left stage 5, changes its registers and resumes. A slice whose stage 1 waits for an output credit
or a refused bank read drains later than the others, so the four copies can change a few cycles
apart, and longer while a scheduler holds one slice's ``eastN_ready`` low. Within a slice every header
uses either all old or all new values, because no header is between its two reads of the domain
registers (cycles 0 and 5) when they change. The response is sent once all four slices have changed.

A route that spans several entries is not changed atomically. Software clears the segment's valid bit
first when a header must never see a mix of old and new entries.

Errors and poison
=================

We follow the RAS conventions of *TwinCastle: A Multi-processor North Bridge Server Chipset* (sections
"RAS Features" and "Twin Castle Error Infrastructure"). Internal paths carry ECC, uncorrectable data
is poisoned and never leaves without its poison bit, and the first error, the next errors and the
syndrome are logged. The west header and the east decision carry SEC-DED over their whole width, both
table entries carry SEC-DED, and every tag entry carries even parity. Single-bit errors are corrected
and counted. A double-bit error in a header or table entry, a bad tag entry parity, an unexpected
completion, a window miss, an invalid entry and a failed mask, limit or domain check each produce an
error decision. Such a decision goes to the domain's error port with the poison bit set and the header
as received, keeps no tag and frees none. The error port comes from a register, never from a table
entry that may be the bad data.

Special cases
=============

East backpressure
   While ``eastN_ready`` is low the back stages keep moving into the output queue. The front holds
   when the credits run out, the skid buffer fills and ``westN_ready`` falls. Nothing is lost and the
   order is kept.

Bank conflicts
   Up to four completions can ask one bank in a cycle. The grant rule (section Tag path) decides how
   many are served, and the others hold their fronts for a cycle and go first in the next one. Each
   refusal adds one cycle to that header and the ones behind it in its slice.

Late completions
   A completion that finds its valid bit clear, its index at or above TAGS, a different stored domain
   or a bad parity is unexpected. It goes poisoned to the domain's error port and frees nothing.
   Storing the target domain beside each valid bit keeps a completion from one domain from consuming
   a tag that a request into another domain holds, even where two domains use the same proxy bus and
   device numbers.

Tag flush
   A tag whose completion never returns is flushed by a management command in two steps. The first
   clears the valid bit, so a late completion is unexpected from then on. Only a second identical
   command, at least the programmed flush delay later, returns the tag to the pool. Only one flush
   can be pending.

Quiet time after reset
   After reset ``westN_np_ready`` stays low for a programmed quiet time, so late completions of
   requests from before the reset find clear valid bits rather than new owners.

The exact outcome of every case in which two requests meet on one tag, word or table entry is given
in the *Wivenhoe-RTR interface*, section "Collisions".

Sensor and sequencer
====================

The sensor (``thermal_sensor``) is a black box of 12 × 8 um with pins ``clk``, ``start``,
``trim[3:0]``, ``code[9:0]``, ``done``, ``trip``, ``VDDA`` and ``VSS``. It draws 1.2 mW from its own
VDDA bump at core voltage and shares VSS with the block. We write its views:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - LEF
     - 12 × 8 um outline, signal pins, ``VDDA`` and ``VSS`` power pins, OBS on M1 to M5 over the
       whole area
   * - Liberty SS and TT
     - inputs 70 ps setup and 20 ps hold to ``clk``, outputs 250 ps after ``clk``, ``trip``
       asynchronous
   * - Liberty FF
     - as SS, with outputs 0 ps after ``clk``

The sensor's 250 ps is a maximum. Used as the minimum as well, it would promise that the outputs hold
for 250 ps after the clock and hide hold failures into our capture registers, so the FF view, which
carries the hold checks, gives 0 ps.

The sequencer pulses ``start`` every ``interval`` cycles while enabled. The sensor's clock is a gated
branch of ``clk`` that runs from ``start`` until ``done`` and during reset. The sensor has no reset and
can power up in mid-conversion, so after reset the gate stays open with ``start`` low for 32 cycles,
which outlasts a 24-cycle conversion and its ``done`` by seven cycles, before the first start may be
issued. On ``done`` the sequencer registers the code, pulses ``sensor_valid`` and updates
``sensor_alarm``. The asynchronous ``trip`` passes a three-stage ``rtr_sync`` to
``east_thermal_trip``.

Reset
=====

``rst_n`` is active low and synchronous to ``clk``. ASAP7's scan flip-flops have no asynchronous
reset, so every control register takes reset through its data input. Data registers and the SRAMs
have no reset. Every clock gate opens while ``rst_n`` is low (its enable is the functional enable or
``!rst_n``), because a register behind a closed gate would never see the reset. The trip synchronizer
has neither reset nor gate, so a trip during reset still reaches ``east_thermal_trip``.

What a reset does
=================

The block has one clock domain, ``clk``, and ``rst_n`` resets all of it at once. A reset of that
domain, also in mid-traffic, does the following.

* Every header in the skid buffers, the pipeline and the output queues is dropped without a decision.
  After every edge that samples ``rst_n`` = 0 no port accepts a transfer and no decision or response
  is offered. These ready and valid outputs come from registers, so at the first such edge a header
  or command beat can still be taken, and is then dropped with the rest in flight, and a decision or
  response beat can still leave.
* Every tag returns to the pool and every valid bit clears, so a completion of a request from before
  the reset is unexpected. The quiet timer starts and holds ``westN_np_ready`` low.
* Every domain is disabled, and its upstream and error ports read 0. The other domain registers and
  the table SRAMs keep whatever they hold, which after power-up is unknown, so software writes them
  before it enables a domain.
* A management packet in progress is dropped without a response, a response that the reset cuts ends
  without its last beat, and a pending flush is forgotten.
* The error logs and counters clear, and the control and sensor registers take their reset values.
* A sensor conversion in progress is not waited for, and its ``done`` is ignored.

The port values during and after reset are listed in the *Wivenhoe-RTR interface*, section "Reset".

Floorplan
=========

ASAP7 is a FinFET process, so a macro may be placed only in R0, R180, MX or MY, and never turned by
90 degrees. Upright, the address table SRAM (``fakeram_256x64``) is 16.72 × 42 um, the ID table SRAM
(``fakeram7_256x32``) 8.36 × 42 um and a tag bank (``fakeregfile_128x64``) 8.36 × 33.6 um, each with
all its pins on M4 along one 42 or 33.6 um side.

Why two columns
---------------

Four slices stacked as horizontal strips would each have to be taller than the 42 um SRAMs, about
46 um with a few rows. With a band of about 38 um the block would be 4 × 46 + 38 = 222 um tall, and
1.4:1 would make it about 310 um wide. Each strip would then be 310 × 46 = 14,300 um², against the
planning estimate of about 7,400 um² at 52% utilization, which puts the slices near 27%. A 2 × 2
arrangement meets both the SRAM height and the 52% start with a block near 1.4:1.

Arrangement
-----------

::

             north: clk, rst_n, scan_en, mgmt_*, sensor_*, scan of slices 2 and 3 and of the band
       +-------------------------+---+-------------------------+
   w2  |  slice 2 (MX)           | c |  slice 3 (MX)           |  e3
       +-------------------------+---+-------------------------+
   w3  |  band:  bank 2  bank 0    sensor    bank 1  bank 3     |  e2
   w1  |                                                        |  e0
       +-------------------------+---+-------------------------+
   w0  |  slice 0 (R0)           | c |  slice 1 (R0)           |  e1
       +-------------------------+---+-------------------------+
             south: scan of slices 0 and 1

Slice 0 is south-west and slice 1 south-east, both R0. The band runs across the middle. Slice 2 is
north-west and slice 3 north-east, both MX, so that their north edges, which carry the tag,
configuration, clock and reset pins, face the band. Slices are never mirrored about the vertical axis,
because every slice takes headers on its own west edge and gives decisions on its own east edge. A
plain channel ``c`` of 11.5 um separates the two columns. A strip of 5.4 um runs along each edge of
the block for the port buffers.

Inside a slice the two table SRAMs stand back to back against the slice's outer edge, about a third
of the way from west to east where the table read happens. The ID table (R0) faces west toward the
address set-up logic and the address table (MY) faces east toward the entry correction and the
translation. The rows on the band side stay free for the tag path. Because slices 0 and 2, and 1
and 3, are the same abstract, their SRAMs line up in one column in each half of the block.

The sensor sits at the centre of the band, which is the block centre, with a 4 um cell-free halo
(20 × 16 um in all) and no signal routing over it on M1 to M5. The four banks stand upright in one
row with the sensor, centred in the band's height, two on each side of the sensor and each on the side
of its owner's column. From west to east they are banks 2 and 0 (MY), the sensor, and banks 1 and 3
(R0), so that all their pins face the centre, where the arbiters and crossbars are. The inner banks
stand about 16 um from the sensor's halo. The outer ones stand about 24 um beyond them, because that
gap also holds the outer bank's pins and the logic that drives them.

Slice outline
-------------

Utilization counts standard cells and macros over the core area. The slice's floorplan is sized from
its netlist. The area A of its cells and its two table SRAMs (16.72 × 42 + 8.36 × 42 = 1,053 um² by
their outlines) sets the core at 52% utilization, and the height is the fewest rows of 0.27 um that
keep the block at most 1.4 times as wide as tall::

   A_core = A / 0.52
   W_core = A_core / H_core, rounded up to the 0.054 um site
   W_slice = W_core + 2.16 um,  H_slice = H_core + 3.24 um
   2 W_slice + c + 2 s  ≤  1.4 × (2 H_slice + H_band + 2 s)

Here c = 11.88 um is the channel, s = 5.4 um the edge strip and H\ :sub:`band` = 58.32 um the band.
The core keeps 1.08 um from the slice's edges, and 2.16 um on the south side, a multiple of both the
row height and the M4 pitch, so that the SRAMs' pins on the core's edge lie on tracks. The core must
be taller than the 42 um SRAMs with logic rows to spare on the band side.

The figures below are those of the first synthesis and of the first block layout with the 58.3 um
band. The floorplan is derived again from every new netlist, so later netlists move the outline
slightly.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - slice at the first synthesis
     - 18,776 cells, 5,004 of them flip-flops
   * - A, cells and SRAMs
     - 3,919 um², of which 2,887 um² are standard cells
   * - core
     - 124.1 × 61.0 um (226 rows), 7,575 um²
   * - W\ :sub:`slice` × H\ :sub:`slice`
     - 126.3 × 64.3 um
   * - starting utilization
     - 51.7%
   * - shared logic at the first synthesis
     - 24,461 cells
   * - channel ``c``
     - 11.5 um
   * - band H\ :sub:`band`
     - 58.3 um
   * - block W × H
     - 275.2 × 197.6 um, 1.39:1

The channel is set to 11.88 um, and the east column's origin is then rounded down to a multiple of
0.432 um, which keeps it on the vertical tracks of M4 to M6 and on the site grid. That leaves
11.5 um.

RTL freeze
----------

The RTL is frozen at commit ``b3f1a69``, the last change that a failing goal called for (the shared
slot-B read of a tag bank). From then on an RTL change needs a reason from a report, a review or a
failing test. The outline below is the one of the layouts built from that RTL (runs ``slice-route-5``
and ``top-route-3``).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value at RTL freeze
   * - slice netlist
     - 19,535 cells, 5,211 of them flip-flops, at synthesis; the block level 24,372 cells
   * - slice die, core
     - 127.818 × 65.340 um, core 125.658 × 62.100 um (230 rows), 7,803.4 um²
   * - slice utilization
     - 52.0% at the floorplan (cells and SRAMs 4,057.6 um²), 61.8% routed
   * - channel, band
     - 11.718 um, 58.320 um
   * - block die
     - 278.208 × 199.800 um, 55,586 um², 1.39:1

Channel
-------

The south half of the channel carries the east group of slice 0 (valid, 174-bit decision, ready,
np_space, 177 wires) and the west group of slice 1 (valid, 176-bit header, ready, np_ready, 179 wires),
356 wires in all, and the north half the same for slices 2 and 3. A plain channel has no cells, so the
top level has the vertical tracks of M3 (36 nm pitch), M5 (48 nm) and M7 (64 nm), 64.2 tracks per um.
At half of them the 356 wires need 356 / (0.5 × 64.2) = 11.1 um. The channel of 11.5 um leaves the
wires 48% of the tracks.

Band
----

The band is the bank height plus rows: H\ :sub:`band` = 33.6 um + rows. Its horizontal tracks carry
the two crossing groups of each half (west1 and west3 in the west half, 358 wires, and east0 and east2
in the east half, 354 wires) past the banks, which block M1 to M4. Over a bank only M6 is free
(15.6 tracks per um over the whole band height), and the rows above and below the bank add M4
(20.8 tracks per um). Keeping the 358 wires at half of the free tracks needs
15.6 H + 20.8 (H − 33.6) ≥ 716, or H ≥ 38.8 um, which made the first estimate about 39 um (144 rows).
The crossing groups turn into the channel south and north of the sensor, so only wires that cross the
block centre north to south pass over the sensor, on M6 and M7.

Placement showed that 39 um is far too little. Besides the crossing groups, the band carries every
slice's tag, free and configuration buses along its length to the shared logic, and the sensor blocks
M1 to M5 at its centre. Global routing of the placed block overflowed as follows (run record
*Band height of the block*).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Band height
     - Global routing
   * - 38.9 um
     - 34% of the die over capacity, up to 681%
   * - 48.6 um
     - 61,282 gcell edges over capacity (14% of the die)
   * - 58.3 um
     - 18,517 gcell edges over capacity

The first two rows came from a placeholder netlist of the slice. We kept 58.3 um (216 rows). The
remaining overflow came down to between 29 and 80 gcell edges over three placer seeds, once the band's
logic was placed at a density of 0.45 instead of 0.60 and the gap between each inner and outer bank
grew from 16 to 24 um.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Pins
   * - west
     - ``west0_*`` beside slice 0 and ``west2_*`` beside slice 2. ``west1_*`` and ``west3_*`` lie within
       the band's height and reach their slices through the band and the channel.
   * - east
     - ``east1_*`` beside slice 1 and ``east3_*`` beside slice 3. ``east0_*``, ``east2_*`` and
       ``east_thermal_trip`` lie within the band's height.
   * - north
     - ``clk``, ``rst_n``, ``scan_en``, ``mgmt_*`` and ``sensor_*`` near the centre. Scan pins of
       slices 2 and 3 and of the band.
   * - south
     - scan pins of slices 0 and 1

Each crossing group is one row of pins at a pitch of 0.192 um, centred on the band, with ``west1``
and ``east0`` on M4 and ``west3`` and ``east2`` (with ``east_thermal_trip``) on M6. A group of 179
pins is about 34 um long, well inside the 58.3 um band. The north pins alternate between M5 and M7
near the centre of the north edge, and the management and sensor wires reach the band on M7 over
slices 2 and 3, which route only up to M6.

In a slice's own frame the west port group is on its west edge, the east port group on its east edge,
the tag, free, configuration, clock, reset, ``scan_en`` and ``slice_id`` pins on its north edge, and
its eight scan chains on its south (outer) edge.

The slice's west and east pins are all on M4, exactly as wide as an M4 wire (24 nm) and centred on
every sixth M4 track, 0.288 um apart. M4 and M6 allow only rectangles, so a block wire must meet a
pin end-on at the pin's own width, and the block cannot reach a pin from above through the slice's
obstruction. Under the MX mirror an M4 pin and an M6 pin cannot both land on the block's tracks:
the slice heights that suit M4 and those that suit M6 differ by 8 nm modulo 16 nm, the greatest
common divisor of the two pitches (48 and 64 nm). The north
slices are therefore placed at the first height above the band (129.036 um) where their mirrored
M4 pins fall on the block's M4 tracks.

Power
=====

VDD and VSS bumps lie interleaved on a 40 um grid over the whole block, each net's grid offset by
20 um in x and y from the other's, and the VDDA bump over the sensor's centre stands in place of a VDD
bump. We take each bump's pad as 20 um square (an assumption of the package interface), and the pad
feeds every M9 strap of its net that lies wholly under it.

.. table:: Block grid

   ======  ============  ======================  ==========================================
   layer   width         pitch for each net      connects
   ======  ============  ======================  ==========================================
   M9      4.0 um        10 um                   bumps, M8
   M8      2.0 um        6 um                    M9, M7 (the layer's largest width)
   M7      0.544 um      10.734 um               band M6, slice M6 pins, tag bank grid
   M6      0.288 um      5.4 um                  band and edge strips
   M5      0.12 um       5.4 um                  M2 rails
   ======  ============  ======================  ==========================================

M8 and M9 carry only supply. Wide M8 and M9 wires need 1 um of spacing, so each pair of straps
leaves 1 um gaps. The M7 straps repeat with the slice columns (13 to a column), and one VDD and one
VSS strap stand either side of each slice's centre line. The sign-off analysis draws a hardened
slice's current from its M6 pins at that line, so the stacks there keep that current off the thin
pins. The grid takes 13.4% of the M7 tracks. Each tag bank has a grid of its own: 0.216 um M5 straps
every 1.35 um land on its M4 rails, the band's M6 straps cross it, and M7 straps every 2.7 um take
the current up to M8. The slice SRAMs' M4 rails meet the slice's M6 straps through M5 in the same
way inside a slice. VDDA has its own M8 and M9 stub from its bump to the sensor's M7 straps, in the
place of the VDD straps over the sensor, which are cut back 1 um past it.

The static IR budget of 2% is shared between the levels because their drops add. A slice may drop
0.5% and the top 1.5%, on VDD and on VSS. A slice's own IR run is fed only at the positions of the
top's stacks, so the drop along slice M6 is counted once, inside the slice. VDDA is held to the top's
share. At 0.63 V the sensor draws 1.2 mW / 0.63 V = 1.9 mA, and 1.5% is 9.5 mV, so the VDDA stub
must stay below about 5 Ω. For IR analysis each 256x64 SRAM draws 5 mW, each 256x32 SRAM 3 mW and
each 128x64 tag bank 4 mW, and the logic draws what the workload run's activity gives.

At the block's 142 mW (203 mA a net at 0.7 V) a VDD pad serves about 6 mA and a VSS pad about
8.5 mA, since the VDD grid has 34 bumps and the VSS grid 24. The placed block reads 0.79% on VDD
(5.5 mV at a slice, 5.1 mV at a tag bank, 4.2 mV in the band's cells), 0.73% on VSS and 0.47% on
VDDA, so about 0.7% of the top's 1.5% is left for the difference between placement and the routed
block and for changes in power. Without the stacks beside the slices' centre lines the slices read
9.5 mV on VDD and 10.4 mV on VSS.

Clocking
========

There is one clock, ``clk`` (0.909 ns in mode ``func``, 10 ns in mode ``shift``). It enters on the
north edge near the centre and a top-level trunk runs south on M7 over the north channel into the
band. From there the band's tree feeds the four slice clock pins, which sit on the slices' band-facing
edges, and the band's own registers. Each slice builds its own tree from its pin, and the top balances
the four pins so that the port registers of all slices see the same insertion delay. The sensor's
``clk`` pin is a sink of the band's tree behind its own ``rtr_clock_gate``, balanced with the
sequencer's registers that launch ``start`` and capture ``code``.

The slew at every register clock pin must stay at or below 60 ps at TT. The tree builder sizes its
leaves on estimated wires, so the block's ECO stage after routing measures each leaf on the
extracted wires and gives any leaf over 55 ps a second buffer of the same size on the same input,
which takes the farther half of its pins. On the final layouts one leaf of tag bank 3 was split
(62.3 ps before, 49.6 ps at sign-off, run record ``top-final-3``).

Each pipeline stage, each output queue entry and each register bank has its own clock gate. Every gate
has its test enable tied to ``scan_en``, so all gates are open in shift mode, and every gate opens
while ``rst_n`` is low. The trip synchronizer runs on the ungated clock. There is no divided or
generated clock at any port.

Timing budgets
==============

Timing is signed off flat across both levels on extracted parasitics. The budgets split each cycle
between the levels so that each can be closed on its own first. Of the 909 ps period, 30 ps of setup
uncertainty leaves 879 ps. At a block port, the outside takes its input or output delay, the top level
takes the wire and buffer from the block pin to the slice pin, and the slice gets what remains. A
slice input budget is then the block's input delay plus the top-level share (for example, the west
header gives 909 − 410 − 30 = 469 ps to the top wire and the slice together). Paths between a slice and
the band split the cycle between the slice's side, the top-level wire and the band's logic. The tag
read request and its grant go to the band and back in cycle 1, which makes that round trip the
tightest path across the boundary.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 21 21

   * - Port group
     - Dir
     - Outside (ps)
     - Top level (ps)
     - Slice (ps)
   * - ``westN_valid``, ``westN_header``
     - in
     - 410
     - 250
     - 219
   * - ``westN_ready``, ``westN_np_ready``
     - out
     - 410
     - 220
     - 249
   * - ``eastN_valid``, ``eastN_decision``
     - out
     - 365
     - 270
     - 244
   * - ``eastN_ready`` (unregistered), ``eastN_np_space``
     - in
     - 365
     - 200
     - 314
   * - ``east_thermal_trip``
     - out
     - 365
     - 514
     - not in a slice
   * - ``mgmt_valid``, ``mgmt_data``, ``mgmt_last``, ``mgmt_rsp_ready``
     - in
     - 455
     - 424
     - not in a slice
   * - ``mgmt_ready``, ``mgmt_rsp_*``
     - out
     - 455
     - 424
     - not in a slice
   * - ``sensor_code``, ``sensor_valid``, ``sensor_alarm``
     - out
     - 455
     - 424
     - not in a slice
   * - ``rst_n``, ``scan_en``
     - in
     - 455
     - 100
     - 324
   * - ``scan_in``, ``scan_out``
     - in, out
     - 455
     - 30
     - 394
   * - ``slice_id``
     - in
     - none
     - 100
     - 779
   * - ``tag_req_*`` to ``tag_req_grant`` (round trip in cycle 1)
     - out, in
     - none
     - 380
     - 160 + 339
   * - ``tag_req_last``
     - out
     - none
     - 300
     - 579
   * - ``tag_rsp_entry``, ``tag_rsp_hit``
     - in
     - none
     - 550
     - 329
   * - ``tag_wr_*``, ``tag_free_*``
     - out
     - none
     - 600
     - 279
   * - ``free_in_*``
     - in
     - none
     - 600
     - 279
   * - ``cfg_*``
     - in
     - none
     - 520
     - 359
   * - ``cfg_done``, ``cfg_rd_data``
     - out
     - none
     - 600
     - 279

For a port between a slice and the band, the top level's share is the slice's input or output
delay and covers the wire and the band's logic. For a block-only port it is the rest of the
879 ps. The shares are derived, and compared with the placed block, in *Timing budgets*.

The 2 × 2 arrangement lengthens the top-level wire of the crossing groups (``west1``, ``west3``,
``east0``, ``east2``) to about a slice width plus the channel, and ``eastN_ready`` of slices 0 and 2
has the least room of them because it fans out to the east register, the queue pop and the credit
counter in the same cycle.

Scan
====

Full scan uses SDFH flip-flops, which have only an inverting output, so every stage of a chain inverts
and a chain of odd length delivers its input inverted. Each slice has eight chains and the band four,
36 in all, on ``scan_in[35:0]`` and ``scan_out[35:0]`` (slice N on bits 8N+7 to 8N, the band on 35 to
32). Chains are balanced at each level, so a slice chain holds an eighth of a slice's flip-flops and a
band chain a quarter of the band's, most of which are the 4,096 tag state flip-flops. Shift runs at
100 MHz. The RTL leaves the chains unstitched (``scan_out`` tied low). The flow swaps the flip-flops
after the floorplan and stitches them by location after global placement.

Threshold voltage
=================

Synthesis uses SLVT cells only where a path needs them, and SLVT stays at or below 35% of cells. The
tag allocator's find-first search over 256 bits, the input SEC-DED correction and the tag request
round trip are the paths expected to need it.
