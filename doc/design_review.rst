==========================
Wivenhoe-RTR design review
==========================

Reviewers who had no part in the design worked concrete cases through the architecture before design
work began, and again through the changes that their findings caused. Every finding below was shown
with a failing case. R1 to R10 come from the first review and S1 to S6 from the second, and all of
them have been fixed in the design. I1 and I2 were found later, while the interface was reviewed
against the RTL. I1 has been fixed in the RTL. I2 was first documented in the interface as an
exposed window and is now fixed by the flush arming that C2 reviews. C1 to C3 record reviews of later changes (the shared slot-B read of a tag bank, the flush arming of
the owner's allocator, and the early read slot with the repeated slot-A read), in which no case
failed, so they list the cases tried instead of a failing one. I3 was found in the review of the
last two. W1 to W5 come from a review of the release 1.1 direction (a completion's bank read
anywhere in a five-edge window, the entry used in the slice's last cycle), and W6 to W14 from the
review of its specification and RTL by a reviewer who did not write them. A finding is high when
its failing case loses, corrupts or misroutes data or stops traffic, and medium when it costs
throughput, a reset or a physical target.

A model check in the last column names the variant of the tag protocol or tag pipeline model
(``formal/model.mk``) that drops the row's fix and must then fail. A bench run is a run of the
testbench (``tb/wivenhoe_rtr_tb.sv``, ``+test=NAME``), and the column gives the part of the case that
its code carries out. All ten runs passed in the sign-off command's design and bench checks at commit
b8c465c. The random traffic of those runs held memory writes only, because the simulator carries out
the subtractions in the later conditions of the testbench's traffic mix before the first condition is
tested. So no run offered a random read, configuration request or message, and no row counts on them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 29 23

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Cross-domain reads from port 0 to a device on port 1 of the same slice use up 256 tags in
       233 ns. Read 257 held the front, the device's completions (the only source of frees) queued
       behind it in the same stream, and the slice stopped, posted writes included.
     - high
     - The front never holds for a tag. The registered ``westN_np_ready`` holds back only non-posted
       requests at the ingress.
     - model check, variant ``protocol_front_holds_for_tag``. bench run ``tag_pressure``: 768
       cross-domain reads (three times TAGS) from port 0 to a device on port 1, whose completions
       return on the same west port with posted writes mixed in. The pool must run dry, posted headers
       and completions must pass while ``west0_np_ready`` is low, and every decision must come out in
       order
   * - R2
     - Completions of slices 1 and 2 meet at bank 0 and slice 1 gets the later slot. Slice 1's next
       completion reads idle bank 3 at the same edge, and both entries need slice 1's single return
       lane in one cycle.
     - high
     - Data read in the first slot waits one register beside the bank, so every entry reaches its
       slice at edge 5 of its header.
     - model check, variant ``pipeline_no_return_register``. bench run ``banks``: completions of
       slices 1 and 2 on bank 0 in one cycle, then slice 1's next completion on bank 3 one to four
       cycles later, with the model checking every restored ID, tag and port. Which completion got the
       later slot is not checked. not yet covered: a random run with restored completions
   * - R3
     - Tags {owner, index} under one proxy ID per domain gave slice 0 Tag[9:8] = 00, which a 10-bit
       tag requester may not use, and 1,024 tags do not fit the 768 legal values. A completer
       without 10-bit tags returns 0x205 as 0x005, which restores slice 0's entry 5 and sends the
       data to another host.
     - high
     - One proxy requester ID per slice and domain, with the slice as function number, and 8-bit
       tags equal to the index.
     - bench runs ``translate``, in which a completion for each slice's proxy ID is taken on another
       slice and restored, and ``errors``, in which a completion naming another slice in its function
       number, or with T9 or T8 set, comes out unexpected. not yet covered: TAGS at 128, because the
       router and the testbench are built with 256
   * - R4
     - A flush or a reset frees tag 0 while read A's completion is still out, and read B gets tag 0.
       A's late completion is restored to B's requester without poison and then frees B's tag.
     - high
     - Round-robin allocation, a two-step flush with a programmed delay, a quiet time after reset,
       a free counter that counts only changed bits, and unexpected completions poisoned to the
       error port taken from a register.
     - model check, variants ``protocol_one_step_flush`` and ``protocol_no_quiet_time``. bench runs
       ``completions``, with a late completion between the two flush steps (unexpected and poisoned),
       after the flush and after a double flush, and the free count at each step, and ``reset``, in
       which the completion of a tag that was outstanding before a reset in mid-traffic comes out
       unexpected. not yet covered: an index at or above TAGS, which exists only when TAGS is below 256
   * - R5
     - A cross-domain configuration write returns a completion with no data and byte count 4, UR and
       CA completions end a read early, and a 2-byte read at an address ending in 0x3F comes back in
       two completions of which the first looked like the last. Tags were never freed, or freed
       while a completion was still due.
     - medium
     - Last when the status is not Successful Completion, or there is no data, or byte count plus
       lower address [1:0] is at most four times the length. Every tag not sent out is released in
       cycle 4.
     - model check, variant ``protocol_last_by_byte_count``. bench run ``completions``: split
       completions keep the tag until the last, including a first part with byte count 2 at lower
       address 0x3F, CA and UR end a read early, and a completion without data and byte count 4 frees
       its tag. That completion answers a read, whose tag entry holds nothing that tells it from a
       configuration write's. Every run that carries headers ends with the pool checked full
   * - R6
     - In one cycle slice 0 releases a same-domain tag while all four slices carry the last
       completion of a slice-0 tag, five frees into a bitmap that took four.
     - medium
     - The bitmap takes four crossbar frees, the local release and one flush free per cycle, and the
       counter adds the bits that change.
     - model check, variant ``pipeline_one_free_port``. bench run ``banks``: last completions of four
       slice-0 tags on all four slices, a same-domain read in slice 0 and a flush free of slice 0, in
       21 relative timings, each followed by a full pool. not yet covered: a check that the frees met
       at one edge, and an assertion that no free is dropped
   * - R7
     - With reset held and no traffic, the clock gates of the domain registers and the free bitmap
       stay closed, so those registers never see the synchronous reset and wake with random enables
       and busy bits.
     - medium
     - Reset forces every clock gate open. The trip synchronizer has no reset and an ungated clock.
     - four-state reset check of the control outputs (``make check-four-state``, run record *Scan
       flush and four-state reset check*). bench run ``reset``: a reset in mid-traffic with a table
       write on its way, every port idle during reset, a header on each slice and a management beat
       taken at the first edge after reset, and the pool full after further traffic
   * - R8
     - A credit taken in cycle 1 returns at edge 9, so with ``east_ready`` registered the credit loop
       is nine cycles and a slice reaches 8/9 of line rate (0.98 G headers/s).
     - medium
     - ``eastN_ready`` drives the east register's load, the queue pop and the credit counter
       directly, with about 500 ps inside the block.
     - bench runs ``workload``, whose figure is one decision per cycle on every slice (1100 M
       headers/s over 6000 cycles, with memory writes only), and ``backpressure``, which toggles
       ``eastN_ready`` at a different duty cycle per slice while the model checks order and loss
   * - R9
     - A tag bank is 8.36 × 33.6 um with its pins on the long side, so a bank that faces the sensor
       stands 33.6 um tall in a 21 um band.
     - medium
     - Bank rotation was proposed first and is illegal (S3). The banks stand upright in a band of
       about 39 um in the 2 × 2 floorplan.
     - floorplan check of both placed levels (``make check-floorplan``: banks upright in one row
       inside the band, macro halos, channels at most 12 um), which must reject a turned SRAM
       (``make check-floorplan-case``)
   * - R10
     - The band reaches about 4 W/mm² beside a column of SRAMs. Scaling the kit's 1.3% at 1.6 W/mm²
       with 50 um bumps gives about 2% there, above the top's 1.5%. Feeding a slice's IR run over
       all its M6 pins also hides about 1.7% of drop along slice M6.
     - medium
     - Straps at most 20 um apart over the SRAM columns and the band, a row of bumps through the
       band, and the slice's IR run fed only at the top's stack positions.
     - summed IR check (``make ir-sum``), which adds the drop of the slice's and the block's sign-off
       IR runs per net against 2%. The slice's run is fed at the block's stack positions, which
       ``make check-sources-slice`` holds to the routed grid.
   * - S1
     - A completion for tag 7 reads bank word 3 at the edge at which the owner writes tag 6 into the
       same word. The two-port bank gives no defined data for a word under write, so tag 7's entry
       can come back corrupted.
     - high
     - Bank writes pass two registers in the band, and the arbiter treats a slot whose edge writes
       the requested word as taken.
     - model check, variant ``pipeline_no_write_delay``. bench run ``banks``: a completion reads the
       bank word whose other half the owner writes for a new read, swept over 14 offsets (all 14
       reached the same word), and must restore. not yet covered: a check that one offset put the
       read at the edge of the write, and an assertion that no read shares an edge with a write of
       its word
   * - S2
     - A 3DW write at 0xF000_0000 translated by +4 GB kept its 3DW format and lost the upper address
       bits, and a 4DW request translated below 4 GB stayed 4DW, which PCIe does not allow.
     - high
     - The format is chosen from the translated address (3DW below 4 GB), and Fmt bit 0 and the
       address words are rewritten together.
     - bench run ``translate``: 3DW and 4DW requests translated upwards and downwards across 4 GB,
       onto both sides of it and across the 64-bit wrap, with the format bit and the address words
       checked
   * - S3
     - The floorplan turned the SRAMs by 90 degrees, which a FinFET process does not allow. Upright,
       the 42 um address table SRAM does not fit a 33 um slice strip, nor a bank a 21 um band.
     - high
     - Macros only in R0, R180, MX or MY, and four slices as 2 × 2 with the band across the middle.
     - floorplan check of both placed levels (``make check-floorplan``: macros upright, outline at
       52% of the synthesized area, channels at most 12 um, pin sides), which must reject a turned
       SRAM (``make check-floorplan-case``)
   * - S4
     - A read at the head of an output queue waits because the scheduler lowers ``east_ready`` for
       want of non-posted credit. The posted writes and completions behind it wait too, and two
       ports that wait for each other's completions deadlock.
     - high
     - ``eastN_ready`` never waits for non-posted credit. The new input ``eastN_np_space`` promises
       room for 20 more non-posted decisions and gates ``westN_np_ready``.
     - bench run ``backpressure``: ``eastN_np_space`` toggles while ``eastN_ready`` follows its own
       duty cycle, ``westN_np_ready`` must be low in the cycle after ``np_space`` was low, the model
       checks order and loss, and a full output queue drains at one decision per cycle while
       ``np_space`` is low. ``np_space`` then falls behind reads queued at a blocked east port and
       behind reads flowing at one per cycle. The reads at the queue heads must leave while it stays
       low, posted writes behind them must pass, and no slice may give more than 20 non-posted
       decisions after the fall (11 and 9 were seen)
   * - S5
     - Two domains use the same proxy bus and device. A completion in one domain names slice 0, tag
       5, which a request into the other domain holds. It finds the valid bit set, sends that
       request's data to the wrong host and frees its tag.
     - high
     - The band stores the 3-bit target domain beside each valid bit, and a completion from another
       domain is unexpected and frees nothing.
     - model check, variant ``protocol_no_domain_check``. bench run ``errors``: a completion in
       another domain, with that domain's proxy ID and the live slice and index, comes out unexpected
       and poisoned, and the real completion still restores afterwards. not yet covered: two domains
       programmed with the same proxy bus and device
   * - S6
     - The sensor's 250 ps clock-to-output, a maximum, was also used as its minimum, so hold checks
       assumed that ``code`` and ``done`` hold for 250 ps and hid hold failures into the capture
       registers.
     - medium
     - The sensor's FF view gives 0 ps, and the SS and TT views keep 250 ps.
     - sensor FF view with 0 ps, and hold at FF in the flat timing of both levels with the sensor's
       views (``make flat-timing``)
   * - I1
     - Two last completions for one tag arrive within four cycles of each other, from a faulty
       completer, into one slice or two. The valid bit was cleared only when the first one's free
       passed the band at edge 7, so the second read still found it set, was restored again and sent
       a second free, which could release the tag after its owner had given it to a new request.
     - high
     - The bank read request carries a last flag (``tag_req_last``), and a last completion whose read
       hits clears the valid bit at the next edge (edge 3 or 4). A second last completion then always
       finds the bit clear, is unexpected and frees nothing.
     - model check, variant ``pipeline_free_without_clear``. not yet covered: a bench case with two
       last completions for one tag within four cycles, into one slice and into two
   * - I2
     - A tag flush races with the tag's own last completion, which reads the bank before step 1, is
       restored and frees the tag. If the tag goes to a new request before step 1, step 1 clears that
       request's valid bit, its completion is poisoned to the error port and frees nothing, and
       step 2 frees the tag. If the tag goes to a new request between the steps, step 2 frees it
       while that request still holds it.
     - high
     - No fix. The outcome is documented in the *Wivenhoe-RTR interface* (section "Collisions"), and
       software flushes only tags whose requests are older than its completion time-out.
     - none. not yet covered: a bench case that races a flush with the tag's own last completion
       and checks the outcome documented in the interface
   * - C1
     - A completion whose slot A is booked by its own slice's slot-B read of the previous cycle, for
       the same tag and domain, shares that read unless the booked completion is last. Tried edge by
       edge with the booked read at edge c+1: a part completion booked, a last sharer and then a
       duplicate last on the same slice (the duplicate reads at edge c+2 or later, after the
       sharer's clear); a first flush step at edge c+1 (both miss and the flush keeps the tag) and at
       c+2 (the sharer frees and its free cancels the flush); a bank write of either half of the
       word at c+1, which the arbiter already kept off the booked read's edge, and at c+2, after the
       entry has left the SRAM; the booking after a share, which can only be another slice's; the
       same tag on another slice, whose later read applies the sharer's clear; the sharer's lane in
       the cycle of its result, when no other result for that slice can be due; and the
       refused-first order, in which a sharer is never refused. None failed.
     - none
     - None needed. The booked read's hit, looked up a cycle early with the clears of its edge,
       equals the sharer's hit looked up after the edge, because no write may land on the read's
       word at that edge.
     - model check, runs ``pipeline`` and ``pipeline_clear_after_read`` with sharing and the covers
       for a shared read, a last sharer and a flush step at a shared read's edge, and variants
       ``pipeline_share_last``, ``pipeline_share_other_slice`` and ``pipeline_share_other_domain``.
       bench run ``banks``: two tags of one bank from two slices in the same cycles, with split
       completions, a last sharer, duplicates behind a shared and a booked last completion, and
       completions swapped between the slices or from another domain. not yet covered: a flush step
       or a bank write at the edge of a shared read in a bench run
   * - C2
     - Flush arming (commit 7c3c496, settle of 8 from ab81c63), with A and B the edges that take the
       two commands' last beats. Tried edge by edge: a tag held by a request whose completion never
       comes (armed at A + 3, freed at B + 3, OK); its last completion reading at A + 1, by the early
       slot or slot B, whose free passes the crossbar by A + 7 and sets the cancel at A + 8, which the
       second step's Execute cycle at B = A + 8 sees; a read at A + 2 or later, which misses and frees
       nothing; a free tag picked at A − 4 or earlier (write by A + 1, cleared at A + 2, the second step
       frees it as documented) and at A − 3 to A + 2 (write lands at A + 2 to A + 7 and is caught from
       the second write register); a pick at A + 2 whose hand-out meets the arming cycle, where the
       arm wins over the disarm and the band's write cancel covers it, also when the request stays in
       its domain or gets an error and is released at its edge 5 (the tag is free again by A + 4 and
       the second step frees a free tag without a count); a pick at A + 3 to B + 2, which disarms, and
       the owner's bit 0 turns the answer into CANCELLED at the edge that leaves WaitSlices; a pick at
       B + 3, which keeps the tag against the flush free and answers OK; the first step's done, which
       is in the done register by A + 4 and cleared by the earliest next Execute at A + 5; second
       steps answered NOT_READY, BUSY or CANCELLED by the band, which reach no slice and leave a
       stale arm that the next first step overwrites; and front holds, which cannot delay the pick
       because stage 2 never holds and its valid bit opens the stage-3 gate. No tag was freed while
       held, and none leaked.
     - none
     - None needed for the RTL. The interface has since followed the change (I3).
     - bench run ``flush``: a read takes the flushed free tag at every edge from B - 9 to B + 4, with
       the answer, the pool and both requesters' restores checked, and a local read does the same;
       model variant ``pipeline_flush_no_disarm``. not covered: the first step followed at once by
       another command
   * - C3
     - Early read slot and repeated entries (commit ab81c63), with c the edge that loads the header
       into stage 1. Tried edge by edge: an early grant with a stage-1 request waiting or slot A
       booked (none is made, so no bank reads twice at an edge and no slot is booked behind it); a
       delayed write on the early word at c (refused) and a repeat, which reuses a slot-A read that
       the write check already kept clear; an early read that serves nothing because stage 1 had no
       output credit, lost the table slot, was held by a domain write or did not move (no result, no
       clear, the header asks again through slots A and B); a corrected header whose raw owner, index
       or domain differs (the wrong word is read and ignored), and one whose raw requester ID fails
       the proxy compare (no early request); a served last completion clearing at c + 1 with a
       duplicate behind it early at c + 1 on the same slice, in slot A at c + 1 on another slice and in
       slot B, whose hit applies the served clear; a repeat behind a last slot-A read (refused, the
       duplicate reads at c + 2 or later) and a last repeat behind a part (clear at c + 2); a repeat
       against a share or an early grant of the same cycle, which cannot occur; the lanes, where every
       result reaches the lane register three edges after its grant cycle, so a repeat's result comes
       one cycle after its slot-A read's on the same lane; and a first flush step, where a read at
       A + 1 hits and cancels by A + 8 and a read at A + 2 misses. None failed.
     - none
     - None needed for the RTL. The specification (section "Tag path") and the interface (sections
       "Tags" and "Two or more completions for one bank") have since been brought up to the change.
       After this review the slice's check that an early read serves its header was simplified from
       comparing the raw and corrected fields to requiring a header that needed no correction (commit
       2702d90), which serves a subset of the cases worked here.
     - bench run ``banks``: three completions for one bank in one cycle and two and two in
       consecutive cycles without a front hold, early reads that serve nothing, an early last
       completion with a duplicate through another slice 0 to 3 cycles later, an early read 3 edges
       either side of a write of its word, and split completions through one slice; model runs
       ``pipeline_early`` and ``pipeline_flush_early``, variants ``pipeline_early_clear_at_read``,
       ``pipeline_early_on_booked_edge``, ``pipeline_early_repeat_last`` and
       ``pipeline_flush_early_settle_7``
   * - I3
     - The settle between the flush steps rose to 8 cycles in the RTL, but the interface (section "Tag
       flush") still allows the second step 7 cycles after A, still documents the seven-edge window
       as open and does not list the owner's CANCELLED. A second step whose last beat is taken at
       A + 7 answers NOT_READY. The testbench follows the interface and stops in run ``completions``
       at cycle 6806 (opcode 0x10, status 4, expected 0), before its later flush and duplicate cases.
     - medium
     - Give 8 cycles in the interface, describe the arming and the owner's CANCELLED, replace the
       exposed-window paragraph, add the early read at A + 1 to the cancel argument, and change the
       floor in the testbench and in the *Wivenhoe-RTR verification* entry for ``completions``.
     - bench run ``completions``: second flush steps at 7 and 8 cycles after A, which answer
       NOT_READY and OK. Fixed in the interface and the testbench.
   * - W1
     - Slice 0 takes a completion for tag 154 of bank 2 (word 77) at edge 100. Edges 102 to 104 are
       booked, so the bank books edge 105 in cycle 101. Slice 2 allocated tag 155 (same word) in cycle
       99, and its write lands at 105. In cycle 101 the band knew only the writes landing at 102 and
       103, so the read met the write of its word and, with parity kept even by the array's
       corruption, the completion went to the wrong port without error.
     - high
     - The owner sends each allocated index from its stage-3 register (``tag_alloc_*``), five edges
       before the write can land, and the band keeps it in registers that advance with the header. An
       edge at which a write may land on the word is unusable for that read.
     - bench run ``window``, case ``write_at_window_end`` (exactly this pattern, the restored ID, tag
       and port checked); proof ``read_order`` (no read meets a landing write, 21 invariants); model
       variant ``pipeline_window_writes_at_grant``
   * - W2
     - With three requests in one cycle, placing each in a four-edge calendar masked by its own
       word's writes, one after another, adds about three find-first stages (about 100 ps at SS) to a
       request and grant loop that had 53 ps of slack at placement.
     - high
     - Grant when a request's usable edges exceed the grants still waiting plus its rank (Hall's
       condition). Only the next edge's read is chosen in the request cycle; the others are booked in
       the next cycle, in their grant order.
     - placement of both levels before routing: the loop kept 36.1 ps at the block's placement and
       26.3 ps after its ECO stage (record *Release 1.1 layouts*); proof ``read_order``
   * - W3
     - The seed-1 burst (seven reads of bank 2 in three cycles) fits seven edges only if the first
       goes to a proxy completion's early read. An ID-routed completion whose function number names
       the bank can take it, and slice 2 still makes 5,999 decisions.
     - high
     - An early request also needs the raw requester bus to equal the proxy bus of an enabled
       domain. The compare runs from the west port register in cycle 0, because before the register
       it missed by 175 ps.
     - bench run ``window``, case ``id_routed_early``; the workload over 16 seeds (no cycle lost on
       any slice, ``scripts/workload_seeds``)
   * - W4
     - If the free waits for the parity check in cycle 7, it passes the crossbar at edge 9 and
       reaches the flush logic at edge 10. A last completion taken at the first flush step A and read
       early at A + 1 is expected, so a second step at A + 8 must answer CANCELLED; it answered OK and
       freed a held tag.
     - high
     - The band forms the free from its return-lane register at edge 6 (hit, last flag, the entry's
       parity), so it still passes the crossbar at edge 7.
     - bench run ``flush``, case ``flush_read_window`` (reads at every edge of the window from A − 1
       to A + 3); model variant ``pipeline_window_flush_late_free``
   * - W5
     - Slice 1 takes N (tag 20, not last) at 200, L (last) at 201 and a duplicate last D at 202. N
       books edge 205, L shares it, and D's window also holds 205, so D shares too. Both L and D are
       restored and both free tag 20.
     - high
     - Once a last completion joins a read, no later header shares it.
     - bench run ``window``, cases ``duplicate_distances`` and ``shared_slots``; model variant
       ``pipeline_window_share_after_last``
   * - W6
     - A header held in stage 1 without an output credit shares the read in flight, which was an
       early read for the header behind it that served nothing. Read as written, that read returns
       nothing, so the held header leaves UNEXPECTED and its tag leaks, or, if its entry is loaded
       but nothing is cleared, a later duplicate frees the tag again.
     - high
     - Only a read made for a granted request can be shared, never an early read (the RTL already
       did so). The specification says it.
     - the reviewer's band testbench (random, outside the project); not covered by a directed case
       of the project's testbench
   * - W7
     - A duplicate last completion one cycle behind a last completion that booked the read itself
       shares that read, because only a joining last completion closed it.
     - high
     - A read that a last completion made or joined is never shared (the RTL already did so). The
       specification says it.
     - bench run ``window``, case ``duplicate_distances`` (gaps of 0 to 5 cycles, one slice and two)
   * - W8
     - The specification did not say in which order last cycle's grants take the free edges. In the
       cycle's own rotating order one of them met a write on its word at its last usable edge and
       missed its deadline.
     - medium
     - They keep the order they were granted in (the RTL already did so).
     - proof ``read_order`` (its Hall bound per waiting read); model run ``pipeline_window``
   * - W9
     - "Grants that still wait" can be read as leaving out the one that takes the next edge. Read so,
       six reads were granted for five edges without any write.
     - medium
     - The count takes every grant of the last cycle without a booked edge (the RTL already did so).
     - proof ``read_order``, broken variant ``PROOF_FITS_WITHOUT_WAITING`` not proved
   * - W10
     - The early request compares the raw bus with proxy bus registers that have no reset, so after
       reset ``tag_early_valid`` was unknown in the four-state simulation.
     - low
     - Compare only with enabled domains, whose enable bits are reset.
     - four-state reset check (``make check-four-state``)
   * - W11
     - The rank counted only requests that needed an edge, which put the sharing compares into the
       grant loop: 45 ps longer than in release 1.0 in synthesis, and the placed block missed the loop
       by 77 ps.
     - medium
     - Every request ahead that its early read did not serve counts in the rank, sharers and refused
       ones too. It can only refuse more. The order rule compares only with the requesting slice's
       own due reads.
     - placement of the block (record *Release 1.1 layouts*); bench run ``window``, case
       ``sharer_rank``
   * - W12
     - ``tag_req_last`` reached the valid bits' clear in cycle 1 when a last completion joined the
       read in flight or was served early, and missed by 77.6 ps on the placed block's global routes.
     - medium
     - Such a clear is held one edge in a pending register and lands an edge later; every read in
       between applies it by an index compare.
     - placement and ECO stage of the block (the flag's worst path kept 25.9 ps after the ECO stage);
       bench run ``window``, case ``duplicate_distances`` at gap 0 and 1
   * - W13
     - The consume term in the booked read's hit looked unreachable.
     - low
     - Kept: since reads of one tag are ordered only within a slice, a read of another slice can be
       booked at the edge after a last completion's read of the same index.
     - bench run ``window``, case ``duplicate_distances`` on two slices
   * - W14
     - While a slice's front holds without a credit, its early request reads the bank at every free
       edge (ten reads of one word in one trace), which serves nothing and costs power.
     - low
     - None made; function is not affected. The workload's activity, which sign-off's power check
       reads, has the early reads of the traffic as it is.
     - none
