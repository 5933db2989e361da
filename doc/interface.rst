======================
Wivenhoe-RTR interface
======================

Wivenhoe-RTR takes one TLP header per cycle on each of four west ports and gives one routing decision
per cycle on each of the four east ports beside them, eight cycles later. West port N and east port N
belong to slice N. Software sets the tables and registers through a packet port on the north edge,
and the thermal sensor's codes leave on the same edge. Everything below is seen at the ports of
``wivenhoe_rtr`` or, for the slice partition, at the ports of ``rtr_slice``.

Clock and transfers
===================

The block has one clock, ``clk``, at 0.909 ns in mode ``func`` and 10 ns in mode ``shift``
(``scan_en`` = 1). ``rst_n`` is active low and sampled at rising edges. Every signal changes only
after a rising edge of ``clk``.

Every stream is valid/ready. A beat moves at a rising edge at which valid and ready are both 1. A
source may not drop valid or change its data before the beat has moved. ``westN_ready``,
``westN_np_ready``, ``eastN_valid`` and ``mgmt_ready`` come from registers and depend on no input in
the same cycle.

Top-level ports
===============

N is 0 to 3. Every port is a separate scalar or vector (``west0_valid``, ``west0_header``, ...), with
no arrays.

.. list-table::
   :header-rows: 1
   :widths: 30 6 7 57

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - the only clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``westN_valid``
     - in
     - 1
     - header valid
   * - ``westN_header``
     - in
     - 176
     - header word (west header format)
   * - ``westN_ready``
     - out
     - 1
     - the slice takes the header at this edge
   * - ``westN_np_ready``
     - out
     - 1
     - a non-posted request may be offered
   * - ``eastN_valid``
     - out
     - 1
     - decision valid
   * - ``eastN_decision``
     - out
     - 174
     - decision word (east decision format)
   * - ``eastN_ready``
     - in
     - 1
     - the scheduler takes the decision at this edge
   * - ``eastN_np_space``
     - in
     - 1
     - the scheduler can take NP_RESERVE more non-posted decisions of this slice
   * - ``east_thermal_trip``
     - out
     - 1
     - sensor trip, synchronized to ``clk``
   * - ``mgmt_valid``, ``mgmt_last``
     - in
     - 1, 1
     - management command beat valid, last beat of the packet
   * - ``mgmt_data``
     - in
     - 64
     - management command beat
   * - ``mgmt_ready``
     - out
     - 1
     - the block takes the command beat
   * - ``mgmt_rsp_valid``, ``mgmt_rsp_last``
     - out
     - 1, 1
     - response beat valid, last beat of the response
   * - ``mgmt_rsp_data``
     - out
     - 64
     - response beat
   * - ``mgmt_rsp_ready``
     - in
     - 1
     - the management master takes the response beat
   * - ``sensor_code``
     - out
     - 10
     - last sensor code
   * - ``sensor_valid``
     - out
     - 1
     - one-cycle pulse with each new code
   * - ``sensor_alarm``
     - out
     - 1
     - last code at or above the threshold
   * - ``scan_en``
     - in
     - 1
     - 1 selects scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36, 36
     - scan chains, bits 8N+7 to 8N for slice N, 35 to 32 for the shared logic

No output has a combinational path from an input. ``eastN_ready`` is the one input that acts inside
the block in its own cycle, where it loads the east port register, pops the output queue and returns
a credit.

Slice ports
===========

``rtr_slice`` is the hardened partition. Its west and east ports behave as the top's ``westN`` and
``eastN``. Edge numbers below are those of the header concerned, with edge 0 the edge at which the
header enters the west port register. They are those of a header that meets no hold, and every cycle
that its slice's front holds it adds one to its later edges.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - the slice's chains, ``scan_out`` tied 0 in RTL
   * - ``slice_id``
     - in
     - 2
     - slice number, tied at the top (0 to 3)
   * - ``west_valid``, ``west_header``
     - in
     - 1, 176
     - as ``westN_valid``, ``westN_header``
   * - ``west_ready``, ``west_np_ready``
     - out
     - 1, 1
     - as ``westN_ready``, ``westN_np_ready``
   * - ``east_valid``, ``east_decision``
     - out
     - 1, 174
     - as ``eastN_valid``, ``eastN_decision``
   * - ``east_ready``, ``east_np_space``
     - in
     - 1, 1
     - as ``eastN_ready``, ``eastN_np_space``
   * - ``tag_req_valid``
     - out
     - 1
     - a proxy completion in the stage-1 register asks for its bank entry (cycle 1)
   * - ``tag_req_owner``, ``tag_req_index``, ``tag_req_domain``, ``tag_req_last``
     - out
     - 2, 8, 3, 1
     - owner slice (function number), tag index, the completion's domain, and 1 when the
       completion is the last of its request. The band does not arbitrate on ``tag_req_last``. It
       uses the flag only to close a shared read and to clear the valid bit after a hit, so the
       slice works it out in cycle 1.
   * - ``tag_req_early``
     - out
     - 1
     - the stage-1 request was loaded at this edge, its header needed no correction, and its early
       request was sent in the cycle before, so an early read of that request serves it
   * - ``tag_early_valid``, ``tag_early_owner``, ``tag_early_index``, ``tag_early_domain``
     - out
     - 1, 2, 8, 3
     - early request from the west port register (cycle 0): the raw header is a completion with tag
       bits 9 and 8 clear whose raw requester bus equals the proxy bus of any enabled domain, and the fields
       are its raw function number, tag and domain
   * - ``tag_req_grant``
     - in
     - 1
     - same cycle: 1 grants a read by edge 5 of the header (or a shared or early read), 0 refuses
       (the front holds and asks again)
   * - ``tag_rsp_entry``, ``tag_rsp_hit``
     - in
     - 32, 1
     - driven from the band's return-lane register from edge 6 and captured at edge 7 of a granted
       request. hit = index below TAGS, valid bit set and stored domain equal to
       ``tag_req_domain``, as they stand after the bank read, which comes at one edge from 1 to 5.
       Parity is checked in the slice in cycle 7, and by the band for the free. A hit of a request
       with ``tag_req_last`` = 1 clears the valid bit at the edge after the bank read.
   * - ``tag_wr_valid``, ``tag_wr_index``, ``tag_wr_entry``, ``tag_wr_domain``
     - out
     - 1, 8, 32, 3
     - registered at edge 5 of a cross-domain non-posted request: its own bank entry and target
       domain. The bank word, the valid bit and the domain are set at edge 8.
   * - ``tag_alloc_valid``, ``tag_alloc_index``
     - out
     - 1, 8
     - registered at edge 3 of a non-posted header: the tag that the allocator handed it at cycle 2.
       The band takes it as a write that may land on that word at edge 8 of the header.
   * - ``free_in_valid``, ``free_in_index``
     - in
     - 4, 32
     - frees for this slice's bitmap, lane j (slice j's free) at ``free_in_index[8j+7:8j]``. They
       come from the band's free crossbar register from edge 7 of the completion (the band forms
       the free of an expected last completion from its return-lane register), and the slice
       registers them at edge 8 and applies them to the bitmap at edge 9.
   * - ``cfg_valid``, ``cfg_op``, ``cfg_index``, ``cfg_select``, ``cfg_data``
     - in
     - 1, 3, 8, 2, 64
     - configuration operation. ``cfg_valid`` pulses for one cycle at the same edge in all four
       slices, and the other fields hold until the next operation.
   * - ``cfg_done``, ``cfg_rd_data``
     - out
     - 1, 64
     - ``cfg_done`` pulses when the operation has landed or its read data is valid.
       ``cfg_rd_data`` holds until the next operation.

``tag_req_valid`` rises only in a cycle in which the front would otherwise advance (an output credit
is free and no configuration slot is due), so a grant always means that stage 1 advances and the
response is used at edge 7.

.. list-table:: Configuration operations at the slice
   :header-rows: 1
   :widths: 8 18 74

   * - ``cfg_op``
     - Name
     - Action
   * - 1
     - ADDR_WRITE
     - address table word ``cfg_index`` = {domain, offset} := ``cfg_data`` (64-bit SRAM word with
       its check bits as given)
   * - 2
     - ID_WRITE
     - ID table word ``cfg_index`` := ``cfg_data[31:0]`` (SRAM word with check bits as given)
   * - 3
     - DOMAIN_WRITE
     - domain ``cfg_index[7:5]``, register ``cfg_select``, data in the management write layout
   * - 4
     - ADDR_READ
     - ``cfg_rd_data`` := address table word ``cfg_index``
   * - 5
     - ID_READ
     - ``cfg_rd_data[31:0]`` := ID table word ``cfg_index``
   * - 6
     - STATUS_READ
     - ``cfg_rd_data`` := status, ``cfg_select`` as the management status select
   * - 7
     - CONTROL
     - Select 0 loads the quiet time from ``cfg_data[19:0]``. Select 1 clears the error log.
       Select 2 frees tag ``cfg_data[7:0]`` (a flush free), applied only by slice ``cfg_data[9:8]``.
       Select 3 reads register ``cfg_data[1:0]`` of domain ``cfg_index[7:5]`` in its write layout.

Let E be the edge at which the slices register an operation, the first edge at which they sample
``cfg_valid`` = 1. A table write or read takes one bubble. No header moves from stage 1 to stage 2 at
edge E + 1, and the SRAM port serves the operation at that edge. A table write lands at E + 1 with
``cfg_done``, and a table read's data is on ``cfg_rd_data`` with ``cfg_done`` at E + 2. A status read
answers at E + 1, and a CONTROL operation acts at E + 1 with ``cfg_done``. All four slices take
these at the same edges.

A domain write drains. No header enters stage 1 after edge E. The registers change at the end of the
first cycle in which stages 1 to 5 are empty, ``cfg_done`` rises at that edge, and the front resumes.
A slice whose stage 1 waits for an output credit or a refused bank read drains later than the others,
so the four slices can change their copies a few cycles apart, and longer while one slice's
``east_ready`` is held low.

Word formats
============

West header
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [175:167]
     - check (SEC-DED over [166:0])
   * - [166:164]
     - domain
   * - [163:160]
     - source port
   * - [159:128]
     - prefix, carried unchanged
   * - [127:96]
     - TLP DW0
   * - [95:64]
     - TLP DW1
   * - [63:32]
     - TLP DW2
   * - [31:0]
     - TLP DW3

TLP fields follow the PCIe Base Specification. Only the fields below are read or written.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Field
     - Content
   * - DW0[31:29]
     - Fmt
   * - DW0[28:24]
     - Type
   * - DW0[23]
     - T9 (Tag[9])
   * - DW0[19]
     - T8 (Tag[8])
   * - DW0[14]
     - EP
   * - DW0[9:0]
     - Length in DW, 0 means 1024
   * - request DW1[31:16], DW1[15:8]
     - requester ID, Tag[7:0]
   * - 3DW request DW2
     - address[31:2], PH in [1:0]
   * - 4DW request DW2, DW3
     - address[63:32], then address[31:2] with PH in [1:0]
   * - configuration DW2
     - [31:24] bus, [23:19] device, [18:16] function, [11:2] register
   * - completion DW1
     - [31:16] completer ID, [15:13] status (000 Successful Completion), [11:0] byte count
       (0 means 4096)
   * - completion DW2
     - [31:16] requester ID, [15:8] Tag[7:0], [6:0] lower address
   * - message DW1, DW2
     - requester ID, tag and message code in DW1, bus for ID routing in DW2[31:24]

East decision
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [173:165]
     - check (SEC-DED over [164:0])
   * - [164]
     - poison
   * - [163:160]
     - destination port
   * - [159:128]
     - prefix, as received
   * - [127:0]
     - rewritten TLP header

Address table entry
-------------------

One 64-bit word of ``fakeram_256x64``, at index {domain[2:0], segment[4:0]}.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [63:57]
     - check (SEC-DED over [56:0])
   * - [56]
     - valid
   * - [55:52]
     - destination port
   * - [51:49]
     - target domain
   * - [48:33]
     - source-port mask, bit p set when source port p may use the segment
   * - [32:12]
     - translation offset, 21-bit two's complement in units of 1 MiB
   * - [11:0]
     - limit

ID table entry
--------------

One 32-bit word of ``fakeram7_256x32``, at index {domain[2:0], bus offset[4:0]}.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [31:26]
     - check (SEC-DED over [25:0])
   * - [25]
     - valid
   * - [24:21]
     - port
   * - [20:18]
     - target domain
   * - [17:10]
     - local bus
   * - [9]
     - type0: a Type 1 configuration request routed by this entry leaves as Type 0
   * - [8]
     - cross: a configuration request from another domain may use this entry
   * - [7:0]
     - reserved, stored and read back, ignored by routing

Tag entry
---------

Half of a 64-bit tag bank word. Word w holds tag 2w in [31:0] and tag 2w+1 in [63:32], and a write
sets one half through the bit mask.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [31:16]
     - original requester ID
   * - [15:6]
     - original tag {T9, T8, Tag[7:0]}
   * - [5:2]
     - source port
   * - [1]
     - spare, 0
   * - [0]
     - parity, making the XOR of all 32 bits 0

Beside each tag the shared logic keeps a valid bit and the 3-bit target domain in flip-flops.

SEC-DED code
============

All four words use one extended Hamming construction. For k data bits and r Hamming bits the
codeword positions are numbered 1 to k + r. Hamming bit c\ :sub:`i` (i = 0 to r − 1) sits at position
2\ :sup:`i`, and the data bits fill the other positions in increasing order (data bit 0 at position 3,
bit 1 at 5, bit 2 at 6, bit 3 at 7, bit 4 at 9, and so on). c\ :sub:`i` is the XOR of the data bits
whose position has bit i set. The overall parity p is the XOR of all data bits and all c\ :sub:`i`.
The stored check field is check[r−1:0] = c and check[r] = p, and data bit j is word bit j.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Word
     - k
     - r
     - check bits
   * - west header
     - 167
     - 8
     - 9, at [175:167]
   * - east decision
     - 165
     - 8
     - 9, at [173:165]
   * - address table entry
     - 57
     - 6
     - 7, at [63:57]
   * - ID table entry
     - 26
     - 5
     - 6, at [31:26]

Decoding recomputes c from the received data and forms s = c\ :sub:`recomputed` XOR c\ :sub:`received`
and P = XOR of every received data and check bit, p included.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - P, s
     - Result
   * - P = 0, s = 0
     - no error
   * - P = 1, s = 0
     - single error in p, data good
   * - P = 1, s = 2\ :sup:`i`
     - single error in c\ :sub:`i`, data good
   * - P = 1, s = position of data bit j
     - single error, flip data bit j
   * - P = 1, s > k + r
     - uncorrectable (possible only for the two 167 and 165-bit words)
   * - P = 0, s ≠ 0
     - uncorrectable (double error)

The syndrome in the error log is {P, s}, r + 1 bits, zero-extended to 9 bits.

For example, in an ID table entry (k = 26, r = 5) data bit 4 sits at position 9 (binary 01001), so it
feeds c\ :sub:`0` and c\ :sub:`3`. If only that bit flips, P = 1 and s = 9, and the decoder flips data
bit 4 back. If bits 4 and 5 (positions 9 and 10) both flip, P = 0 and s = 9 XOR 10 = 3, which is
uncorrectable.

Domain registers
================

Each slice holds a copy of every domain's registers. A management write reaches every copy, and
each slice changes its copy once its own pipeline has drained, so the copies can differ for a few
cycles while a write lands. No header ever sees part of an update (section Collisions). The response
is sent after all four copies have changed.

.. list-table::
   :header-rows: 1
   :widths: 24 10 18 48

   * - Register
     - Bits
     - Reset
     - Use
   * - enable
     - 1
     - 0
     - a disabled domain's headers all get error DISABLED
   * - upstream_port
     - 4
     - 0
     - destination of messages that are not ID routed
   * - error_port
     - 4
     - 0
     - destination of every error decision of the domain
   * - window_base
     - 44
     - none
     - window start, address bits [63:20]
   * - seg_shift
     - 6
     - none
     - segment size 2\ :sup:`seg_shift` bytes, 12 to 40
   * - bus_base
     - 8
     - none
     - first of the domain's 32 bus numbers
   * - proxy_bus, proxy_dev
     - 8, 5
     - none
     - bus and device of the domain's proxy requester IDs

Registers without a reset value hold unknown data after power-up and are not changed by a reset.
Software writes them before it enables the domain. It changes a domain's proxy_bus, proxy_dev or
enable only while no proxy request into that domain is outstanding, because the completions of such
requests would no longer match and their tags would stay busy until a flush.

Routing
=======

In this section d is the header's domain, p its source port, and the registers are those of d.

Header types
------------

.. list-table::
   :header-rows: 1
   :widths: 24 12 20 14 30

   * - TLP
     - Fmt
     - Type
     - Class
     - Routed by
   * - MRd
     - 000, 001
     - 00000
     - non-posted
     - address
   * - MRdLk
     - 000, 001
     - 00001
     - non-posted
     - address
   * - MWr
     - 010, 011
     - 00000
     - posted
     - address
   * - IORd, IOWr
     - 000, 010
     - 00010
     - non-posted
     - address
   * - FetchAdd, Swap, CAS
     - 010, 011
     - 01100, 01101, 01110
     - non-posted
     - address
   * - CfgRd0, CfgWr0, CfgRd1, CfgWr1
     - 000, 010
     - 00100, 00101
     - non-posted
     - ID, bus DW2[31:24]
   * - Cpl, CplD, CplLk, CplDLk
     - 000, 010
     - 01010, 01011
     - completion
     - proxy test, else ID by bus DW2[31:24]
   * - Msg, MsgD with rrr = 010
     - 001, 011
     - 10010
     - posted
     - ID by bus DW2[31:24], own domain only
   * - Msg, MsgD, other rrr
     - 001, 011
     - 10rrr
     - posted
     - ``upstream_port`` of d, header unchanged

Any other Fmt and Type gives error UNSUPPORTED.

Order of checks
---------------

Every header goes through these checks in order, and the first that fails gives its error decision.

1. Header SEC-DED. A single error is corrected and counted. An uncorrectable header gives
   HEADER_ECC.
2. The domain's enable. A disabled domain gives DISABLED.
3. The type. An unknown type gives UNSUPPORTED.
4. The routing checks of the type, below, in their listed order.

A header that fails one of the first three checks is served by no tag bank read and changes no valid
bit.

Address routing
---------------

1. The address A is {DW2[31:2], 00} for 3DW (Fmt[0] = 0) and {DW2, DW3[31:2], 00} for 4DW. PH is
   the low two bits of the address word as received.
2. rel = A − {window_base, 20'b0}. A miss (A below the base, or rel >> (seg_shift + 5) not zero)
   gives WINDOW.
3. segment = rel[seg_shift+4 : seg_shift], and the entry is the address table word at {d, segment}.
4. The entry is checked in this order: uncorrectable gives ADDR_ECC, valid clear gives INVALID, mask
   bit p clear gives MASK, and ((rel >> (seg_shift − 12)) AND 0xFFF) > limit gives LIMIT.
5. The translated address is T = A + (sign-extended offset << 20), modulo 2\ :sup:`64`.
6. If T[63:32] = 0 the header leaves as 3DW: Fmt[0] = 0, DW2 = {T[31:2], PH}, DW3 = 0. Otherwise it
   leaves as 4DW: Fmt[0] = 1, DW2 = T[63:32], DW3 = {T[31:2], PH}. Fmt[2:1] is unchanged.
7. The destination is the entry's port and the target domain t is the entry's domain.

For example, take window_base = 0x00F00 (a window at 0xF000_0000), seg_shift = 20 (1 MiB segments)
and a 3DW MWr to 0xF034_0040. Then rel = 0x34_0040, the segment is 3, and the limit check compares
(0x34_0040 >> 8) AND 0xFFF = 0x400 with the entry's limit, so the write passes for a limit of 0x400
or more. With an offset of +4096 MiB (0x001000) the translated address 0x1_F034_0040 is above 4 GB,
and the write leaves as a 4DW MWr with DW2 = 0x0000_0001 and DW3 = 0xF034_0040. An offset of
−4096 MiB applied to a 4DW request at 0x1_F034_0040 gives the reverse, a 3DW request.

An IO request translated to 4 GB or above leaves in the 4DW format, which PCIe does not define for
IO, so software keeps the translation of IO segments below 4 GB.

ID routing
----------

1. B is DW2[31:24]. offset = (B − bus_base) mod 256. An offset of 32 or more gives WINDOW.
2. The entry is the ID table word at {d, offset[4:0]}. Uncorrectable gives ID_ECC and valid clear
   gives INVALID.
3. A configuration request whose entry domain differs from d while the entry's cross bit is 0 gives
   CROSS. A completion or message whose entry domain differs from d gives CROSS.
4. A configuration request leaves with DW2[31:24] = local bus, and a Type 1 request (00101) leaves as
   Type 0 (00100) when the entry's type0 bit is set.
5. The destination is the entry's port and the target domain t is the entry's domain.

Cross-domain requests
---------------------

A non-posted request with t ≠ d and no error gets a proxy tag from its slice's pool (index i) and
leaves with:

* requester ID (DW1[31:16]) = {proxy_bus[t], proxy_dev[t], 0, slice[1:0]}, so the function number is
  the slice number,
* Tag[7:0] (DW1[15:8]) = i, T9 = 0 and T8 = 0.

The slice writes the tag entry {original requester ID, original tag {T9, T8, Tag[7:0]}, p, 0, parity}
into its own bank at index i, with target domain t. Posted requests that cross domains keep their
requester ID and tag. A non-posted request that stays in its domain, or that gets an error, keeps its
own ID and tag and holds no proxy tag.

Proxy completions
-----------------

A completion whose requester ID (DW2[31:16]) equals {proxy_bus[d], proxy_dev[d], 0, f[1:0]} is a
proxy completion for owner slice f and index i = DW2[15:8]. It is expected when all of these hold:
T9 = 0, T8 = 0, i < TAGS, the valid bit of {f, i} is set, the stored target domain equals d, and the
tag entry's parity is good. It then leaves with:

* requester ID (DW2[31:16]) = entry [31:16],
* T9 = entry [15], T8 = entry [14], Tag[7:0] (DW2[15:8]) = entry [13:6],
* destination = entry [5:2], the original source port.

A proxy completion that fails only the parity gives TAG_PARITY. Any other failure gives UNEXPECTED.
Neither frees a tag. A proxy completion with T9 or T8 set is served by no bank read and changes no
valid bit.

A completion is the last of its request when its status is not 000, or it carries no data
(Fmt[1] = 0), or byte count (0 means 4096) plus lower address[1:0] is at most 4 × Length (0 means
1024). An expected last completion frees {f, i}. For example, a 2-byte read at an address ending in
0x3F comes back in two completions. The first has byte count 2, lower address 0x3F and Length 1, and
2 + 3 = 5 > 4, so it is not the last. The second has byte count 1, lower address 0x40 and Length 1,
and 1 + 0 ≤ 4, so it is the last.

A last completion that finds the valid bit of {f, i} set and the stored domain equal to d clears the
valid bit right after its bank read, before the slice checks the entry's parity. A completion for
that tag that reads the bank later is unexpected, until the tag's next request writes its entry. A
last completion that fails only the parity check therefore leaves poisoned with TAG_PARITY, frees
nothing and leaves the valid bit clear, so the tag stays busy in the owner's pool until a tag flush
(both steps) returns it.

Decisions and poison
--------------------

A good decision carries the rewritten header, the prefix as received, the destination port, and
poison = EP (DW0[14]). Its check bits cover the final decision data [164:0].

An error decision goes to error_port[d] with poison = 1, carrying the header and prefix as received
after single-bit correction. For HEADER_ECC the received bits pass unchanged and the received domain
field selects the error port. An error decision keeps no tag and frees none.

.. list-table:: Error codes
   :header-rows: 1
   :widths: 8 22 70

   * - Code
     - Name
     - Cause
   * - 1
     - HEADER_ECC
     - uncorrectable west header
   * - 2
     - ADDR_ECC
     - uncorrectable address table entry
   * - 3
     - ID_ECC
     - uncorrectable ID table entry
   * - 4
     - TAG_PARITY
     - proxy completion that is expected but for its tag entry parity
   * - 5
     - UNEXPECTED
     - proxy completion with T9 or T8 set, index at or above TAGS, clear valid bit or other domain
   * - 6
     - WINDOW
     - address outside the window, or bus offset of 32 or more
   * - 7
     - INVALID
     - table entry valid bit clear
   * - 8
     - MASK
     - source port not allowed by the address entry
   * - 9
     - LIMIT
     - address beyond the segment's limit
   * - 10
     - DISABLED
     - domain disabled
   * - 11
     - UNSUPPORTED
     - unknown Fmt and Type
   * - 12
     - CROSS
     - ID-routed header into another domain without permission

Error log
---------

Each slice keeps its own log, read with management opcode 0x0A.

* First error: valid, code, syndrome, domain, source port and DW0 of the first error decision after
  the last clear, held until the next clear. The syndrome is that of the table entry for ADDR_ECC and
  ID_ECC, and that of the header for every other code (0 when the header had no error).
* Next-error mask: bit n is set by every error decision of code n while the first error is held.
  The first error does not set its own bit.
* Correctable count: 16 bits, saturating, plus one for every corrected header and every corrected
  table entry read for a header that passed the header, domain, type and window checks, whatever
  the header's later checks give (INVALID, MASK, LIMIT or CROSS, for example).

Flow control
============

West
----

``westN_ready`` is 0 during reset and when the skid buffer could not take another header. The front
holds when no output credit is free, when a configuration operation owns the cycle, or when a tag bank
read was refused. It never holds for a tag.

The ingress cluster offers a non-posted request (MRd, MRdLk, IO, AtomicOp, configuration) only in a
cycle in which ``westN_ready`` and ``westN_np_ready`` are both 1. Posted requests and completions may
be offered whatever ``westN_np_ready`` is. ``westN_np_ready`` is a register, set to 1 when all of
these hold after the cycle's changes:

* the quiet timer has expired,
* ``eastN_np_space`` is 1,
* the slice's free-tag count is at least NP_MARGIN = 4.

A non-posted request offered while ``westN_np_ready`` is 0 can find no tag, and the outcome is not
defined.

East
----

A decision stays on ``eastN_decision`` with ``eastN_valid`` high until the scheduler takes it.
Decisions of one slice leave in the order their headers were accepted. A header accepted at edge a
that nothing holds is in the east port register at edge a + 8 and can move at edge a + 9. Every cycle
that its slice's front holds it adds one to that. With ``eastN_ready`` held at 1 a slice delivers one
decision per cycle, less one cycle for each bank refusal and each table write or read and the cycles
of each domain register write's drain (section Slice ports).

The scheduler must keep these rules.

* ``eastN_ready`` never waits for non-posted credit. It may fall only for reasons that apply to every
  decision, whatever its type.
* ``eastN_np_space`` is 1 only while the scheduler can still accept NP_RESERVE = 20 more non-posted
  decisions from this slice beyond those it has taken.

Tags
====

Each slice owns TAGS proxy tags (256 in ``rtr_pkg``, 128 to 256 allowed). A non-posted header takes
a credit from the free-tag count as it leaves stage 0, and the allocator picks the tag at cycle 2 from
the free bitmap, searching round-robin from the tag after the last one it allocated, and from tag 0
after reset. A tag is released at edge 5 of its header if the header does not leave as a
cross-domain proxy request. So a non-posted header of a disabled domain takes a credit and a tag and
releases the tag at edge 5. A header with an uncorrectable error is not taken as non-posted and takes
no credit.

A last completion that finds its entry clears the valid bit at the edge after its bank read, which is
one of edges 2 to 6 of the completion. An expected last completion also frees its tag. The band forms
the free from the return-lane register at edge 6, and it leaves the valid bit alone. It passes the free crossbar's register and the owner's input
register and lands in the owner's bitmap at edge 9. A flush free lands at the third edge after the
edge that takes the second flush command's last beat. A tag is searchable in the cycle after its free
lands, and a new request's entry and valid bit are set at its edge 8. The free-tag count adds only bits
that change from busy to free, so it never exceeds TAGS. A free reaches the count only after it has
landed, so the count can lag the pool but never overstates it, and NP_MARGIN still covers every
non-posted header admitted on it. After reset every tag is free and the count is TAGS.

Exact tag numbers depend on the landing edges above. A testbench may predict them, or check that every
proxy tag is below TAGS, is not held by another outstanding request of the slice, and is restored
exactly.

Management port
===============

Commands
--------

A command is a packet of 64-bit beats on ``mgmt_data``, with ``mgmt_last`` on its final beat. Beat 0
holds the command. Beat 1 holds the data of a write.

.. list-table:: Command beat
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [63:56]
     - opcode
   * - [55:54]
     - slice
   * - [53:51]
     - domain
   * - [50:43]
     - index
   * - [42:40]
     - select
   * - [39:0]
     - reserved, sent as 0

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 8 7 85

   * - Opcode
     - Beats
     - Action
   * - 0x01
     - 2
     - write address table entry {domain, index[4:0]} in all slices with data[56:0]. The unit adds the
       check bits.
   * - 0x02
     - 2
     - write ID table entry {domain, index[4:0]} in all slices with data[25:0]
   * - 0x03
     - 2
     - write domain register ``select`` of ``domain`` in all slices (layout below)
   * - 0x04
     - 2
     - write control register ``select`` (layout below)
   * - 0x05
     - 1
     - clear the error logs of all slices (first error, next-error mask, correctable count)
   * - 0x08
     - 1
     - read the address table word {domain, index[4:0]} of ``slice``. The data is the 64-bit SRAM
       word with its check bits, uncorrected.
   * - 0x09
     - 1
     - read the ID table word {domain, index[4:0]} of ``slice`` into data[31:0]
   * - 0x0A
     - 1
     - read status ``select`` of ``slice`` (layout below)
   * - 0x0B
     - 1
     - read the sensor (layout below)
   * - 0x0C
     - 1
     - read domain register ``select`` of ``domain`` from slice 0, in the write layout
   * - 0x10
     - 1
     - one tag flush step for tag ``index`` of ``slice`` (section Tag flush)

Index bits [7:5] are ignored by the table opcodes. The ``slice`` field is ignored by writes, which
reach every slice.

.. list-table:: Domain registers (opcode 0x03 and 0x0C)
   :header-rows: 1
   :widths: 10 90

   * - Select
     - Data
   * - 0
     - [0] enable, [7:4] upstream_port, [11:8] error_port
   * - 1
     - [63:20] window_base
   * - 2
     - [5:0] seg_shift, 12 to 40, any other value answers BAD_ARG and writes nothing
   * - 3
     - [7:0] bus_base, [15:8] proxy_bus, [20:16] proxy_dev

.. list-table:: Control registers (opcode 0x04)
   :header-rows: 1
   :widths: 10 26 14 50

   * - Select
     - Data
     - Reset
     - Use
   * - 0
     - [19:0] quiet time
     - 512
     - reloads a running quiet timer in every slice
   * - 1
     - [15:0] flush delay
     - 0xFFFF
     - cycles between the two steps of a tag flush
   * - 2
     - [15:0] sensor interval
     - 1024
     - cycles between conversion starts
   * - 3
     - [9:0] threshold, [19:16] trim, [20] enable
     - 0x3FF, 0, 1
     - sensor alarm threshold, sensor trim, conversions on

.. list-table:: Status reads (opcode 0x0A)
   :header-rows: 1
   :widths: 10 90

   * - Select
     - Data
   * - 0
     - first error: [63] valid, [59:56] code, [48:40] syndrome, [38:36] domain, [35:32] source port,
       [31:0] DW0
   * - 1
     - [15:0] next-error mask, [31:16] correctable count
   * - 2
     - [8:0] free-tag count, [16] ``westN_np_ready``

.. list-table:: Sensor read (opcode 0x0B)
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Data
   * - [9:0]
     - last code
   * - [16]
     - alarm
   * - [17]
     - trip, as on ``east_thermal_trip``
   * - [18]
     - a conversion has finished since reset

Select values without a register (4 to 7 for opcodes 0x03, 0x04 and 0x0C, 3 to 7 for 0x0A) answer
BAD_ARG. Unused data bits read as 0.

Responses
---------

Every command gets a two-beat response. Beat 0 is {opcode[7:0], status[7:0], 48'b0}. Beat 1 carries
the read data, or 0 for a write, with ``mgmt_rsp_last`` set. Beat 1 of a command that does not answer
OK is not defined. Commands are answered one at a time, in order. ``mgmt_ready`` is 0 from the
command's last beat until the second response beat has moved. The response of a write is sent after
the write has landed in every slice.

.. list-table:: Status
   :header-rows: 1
   :widths: 10 20 70

   * - Value
     - Name
     - Meaning
   * - 0
     - OK
     - done
   * - 1
     - BAD_OPCODE
     - unknown opcode, nothing done
   * - 2
     - BAD_LENGTH
     - the packet's length does not match the opcode, nothing done
   * - 3
     - BAD_ARG
     - a select without a register, a seg_shift outside 12 to 40, or a flush index at or above
       TAGS, nothing done
   * - 4
     - NOT_READY
     - second flush step too early, nothing done
   * - 5
     - BUSY
     - flush of another tag while one is pending, nothing done
   * - 6
     - CANCELLED
     - second flush step after the tag was freed or written again, nothing freed, the flush ends

The checks are made in the order of the status values, and the first that fails answers. A two-beat
opcode sent with ``mgmt_last`` on beat 0 answers BAD_LENGTH. Beats after the expected last one are
taken and dropped until ``mgmt_last``, and the command answers BAD_LENGTH.

Tag flush
---------

A tag whose completion never comes is returned to the pool in two steps with opcode 0x10. Let A be
the edge that takes the first command's last beat and B the edge that takes the second's.

1. With no flush pending, the command marks the tag stale. Its valid bit clears at edge A + 2, so a
   completion that reads the bank at or after that edge is unexpected until the tag is written
   again. The owner's allocator arms the tag at edge A + 3. The command answers without waiting for
   the slices, and the flush is now pending.
2. The same command again ends the pending flush. It names the same slice and index, and its domain
   and select fields are ignored. It must come late enough, by the flush delay in force when it is
   taken. A second command whose last beat is taken fewer than flush_delay cycles, or fewer than 8
   cycles, after edge A answers NOT_READY and changes nothing, and the flush stays pending. Otherwise
   the owner frees the tag into its bitmap at edge B + 3, before the response, unless the flush was
   cancelled. A cancelled flush answers CANCELLED and frees nothing.

While a flush is pending, a flush command for any other tag answers BUSY, also after a cancel.

The first step clears the valid bit whichever request holds the tag. Any of these cancels the
pending flush:

* a free of the tag that passes the free crossbar register at edge A + 1 or later (edge 7 of the
  completion, section Tags),
* a bank write of the tag that lands at edge A + 2 or later (edge 8 of the new request),
* the owner's allocator handing the tag out at edge A + 3 or later, up to the edge before the
  free of the second step (edge 3 of the new request, section Tags).

A completion that reads the bank at A + 1 or earlier is expected and frees the tag. A read at A + 1
serves at the latest a header that leaves stage 1 at A + 2 (an early read of a header taken at edge
A + 1, or a share of the read made at A + 1), and that header's free passes the crossbar at A + 7 and
reaches the flush logic at A + 8, hence the 8 cycles. A read booked later in a header's window serves
an older header, whose free comes earlier. A request that takes the tag at A + 2 or
earlier has its write land by A + 7, so the band sees it before the second step is accepted. One
that takes it later disarms the allocator, and the owner's reply turns the answer into CANCELLED.
A write that lands by A + 1 has its valid bit cleared by the first step, so that request's completion
frees nothing and the second step returns the tag. A request whose tag is handed out at the edge of
the second step's free keeps it, because the allocation wins in the bitmap, and the answer is then
OK.

So the second step never frees a tag that a request took after the first step, and that request's
completion is restored to its own requester.

Sensor
======

While enabled, the sequencer starts a conversion every ``interval`` cycles, never while one is in
progress. When the sensor reports done, ``sensor_code`` takes the code, ``sensor_valid`` pulses for
one cycle, and ``sensor_alarm`` becomes (code ≥ threshold). All three are registers and hold between
conversions. A done that no start of the sequencer asked for is ignored. An interval shorter than a
conversion, 0 included, starts each conversion as soon as the one before has finished. After reset the
sequencer runs the sensor's clock for 32 cycles before its first start, so that a conversion left over
from power-up ends unseen. The first conversion starts interval cycles after R (R as in section
Reset), and not before those 32 cycles have ended, so the first ``sensor_valid`` comes in the cycle
after edge R + 1049 with the reset interval of 1024, and after edge R + 58 at the earliest.
``east_thermal_trip`` follows the sensor's asynchronous trip through three register stages that have
no reset, so it is valid in reset too.

Reset
=====

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Output
     - After every edge that samples ``rst_n`` = 0
   * - ``westN_ready``, ``westN_np_ready``, ``mgmt_ready``
     - 0
   * - ``eastN_valid``, ``mgmt_rsp_valid``
     - 0
   * - ``sensor_code``, ``sensor_valid``, ``sensor_alarm``
     - 0
   * - ``east_thermal_trip``
     - the synchronized trip, not reset

These outputs come from registers, so at the first edge that samples ``rst_n`` = 0 a header or
command beat can still be taken, and is then dropped with the other headers and packets in flight,
and a decision or response beat can still leave. A response that the reset cuts ends without its
last beat.

Let R be the first rising edge at which ``rst_n`` is sampled 1. ``westN_ready`` and ``mgmt_ready`` are
1 in the cycle after R, so a header or a command beat can move at edge R + 1. ``westN_np_ready`` stays 0
for QUIET_RESET = 512 cycles after R and can rise at edge R + 512 at the earliest, when its other
conditions hold. A management write of the quiet time while the timer runs reloads the remaining count
with the written value. A write after the timer has expired has no effect.

After reset every domain is disabled, every tag is free and no valid bit is set. The error logs, the
counters, the pending flush and the management port's packet state are cleared, so the first beat
taken after R is beat 0 of a command. The tables keep their SRAM contents, which are unknown after
power-up.

Collisions
==========

Each case below gives the outcome where two requests meet on one entry, word, tag or register, or
says that the order is free.

Table write and header on one entry
   The write's bubble enters all four slices at the same edge, and the write lands at the same edge in
   all four. Headers ahead of the bubble read the old entry and headers behind it read the new one,
   in every slice alike. At the ports, a header that meets no hold and is accepted before the edge
   that takes the command's last beat reads the old entry, and any header accepted after the first
   response beat has moved reads the new entry. Between the two the bubble decides.

Domain register write and headers
   Each slice drains and changes its own copy, so the four copies can differ for a few cycles, and
   longer while one slice's ``eastN_ready`` is held low. Within a slice every header that entered
   stage 1 before the drain finishes with the old values and every later header uses the new ones.
   No header ever sees a partial update, because a header passes through one slice only, reads the
   domain registers in cycles 0 and 5, and is never between those two when its slice's copy changes.
   The port-level bounds are those of a table write.

Two or more completions for one bank
   A bank reads once per edge. A completion can be read at any edge from 1 to 5 of its header: at edge
   1 by an early read while it waits in the west port register, when no due read, and no request of
   this cycle (also one that shares a read or is refused), can use that edge, and otherwise at an edge
   from 2 to 5 that the bank books for it, earliest deadline first (*Wivenhoe-RTR specification*,
   section Tag path). A request is granted when its usable edges exceed the grants of the previous
   cycle that still wait plus its rank among this cycle's requests of the bank: requests refused in
   the previous cycle first, then the others. Within each group the order starts at slice
   (k + 1) mod 4 in the cycle after edge R + k (R as in section Reset) and goes up in slice number,
   and the early reads of a bank are taken in the same rotation. A request that is not granted holds
   its slice's front for that cycle and asks again. No entry is lost or swapped, and each slice keeps
   its order. A request shares a read of the same slice, index and domain that is due, or was made at
   the last edge for a granted request (an early read is never shared), unless a last completion has
   joined that read, and is not refused. All sharers get the entry as it stands at that read's edge,
   so a last sharer's clear comes after every hit of that read. A request whose index equals that of a
   due read of its own slice that it cannot share is refused until that read has been made, so the
   reads of one tag from one slice come in the order in which their headers were granted. Reads of one
   tag from two slices are not ordered against each other.

Bank read and write of one word
   The band learns every bank write five edges before it can land, from the owner's
   ``tag_alloc_*``, and treats an edge at which a write may land on the requested word (either half)
   as unusable for that request. A read never shares an edge with a write of its word, and a read
   after the write's edge sees the new entry, valid bit and domain. An allocation whose header then
   stays in its domain writes nothing and only costs that edge.

Allocation and free of one tag
   The allocator picks only tags that are free at the start of the cycle, and a freed tag is
   searchable in the cycle after its free lands. If an allocation and a free of the same tag land at
   one edge (the free then targets a tag that was already free), the allocation wins, the bit is busy
   and the free is not counted. Because the search is round-robin from the last allocated tag, a
   freed tag is reused only after the search has passed every other tag.

Several frees into one bitmap
   A bitmap takes four crossbar frees, the local release and one flush free at one edge. All are
   applied, and the count adds the number of bits that actually change.

Valid bit set and clear at one edge
   A bank write that sets a valid bit wins over a clear at the same edge by a last completion or a
   flush. A write never meets the clear of a completion of the tag's previous request, because
   the owner allocates the tag again only after that completion's free has reached the bitmap, and
   the write lands at least nine edges after the completion's clear.

Flush and a late completion
   A completion whose bank read comes at or after the edge at which the first flush step clears the
   valid bit is unexpected. It goes poisoned to error_port[d] and frees nothing, also after the
   second step, until the tag is written again.

Flush and the tag's own last completion
   A flush can race with the last completion of the request it is meant to retire. A last completion
   whose bank read comes before the first step's clear is expected, is restored and frees the tag.
   If its free passes the free crossbar after the first step, the flush is cancelled and the second
   step answers CANCELLED and frees nothing. If the free passed earlier, the tag is already free when
   the first step acts.

   * If the tag is still free at the second step, that step frees a free tag, which the count does
     not add. Nothing changes.
   * If the tag has been given to a new request whose bank write lands before the first step's
     clear, the first step clears that request's valid bit. Its completion, if it reads the bank
     before the tag is written again, is unexpected, goes poisoned to error_port[d] and frees
     nothing, and the second step returns the tag to the pool.
   * If the tag is handed out to a new request before the edge at which the second step's free
     lands, and that request's bank write lands at or after the first step's clear, the allocation or
     the write cancels the flush. The second step answers CANCELLED and the request keeps its tag.
   * If the tag is handed out to a new request at the edge at which the second step's free lands,
     the allocation wins in the bitmap. The request keeps its tag and the second step answers OK
     (section Tag flush gives the edges).

   Software must therefore still flush only tags whose requests are older than its completion
   time-out. CANCELLED tells it that the tag came back without the flush.

Two last completions for one tag
   A faulty completer can send two last completions for one tag, into one slice or two. A bank serves
   one read per edge, and a read sees the valid bit as it stands after its read edge, including a clear
   that lands at that edge. The completion that reads first clears the bit at the next edge, so the
   other one finds it clear however close behind it is. The first is restored and frees the tag. The
   second is unexpected, goes poisoned to error_port[d] with UNEXPECTED and frees nothing, so the
   owner's pool sees exactly one free and a tag handed out again meanwhile stays with its new request.
   When both are in stage 1 in the same cycle the bank's arbiter decides which of them reads first. If
   the first fails the parity check, neither frees the tag (section Proxy completions).

Header in the first cycle after reset
   It moves at edge R + 1. Its domain is disabled, so it leaves as an error decision with code
   DISABLED to error_port[d], which is 0 after reset, with poison set, and the error log records it.

Command beat in the first cycle after reset
   It moves at edge R + 1 and is taken as beat 0 of a new command.

Error and log clear at one edge
   The order is free. An error decision in the cycle in which a clear lands may be recorded or lost.

Quiet time write and timer expiry at one edge
   The order is free. The timer either expires or restarts with the written value.

Verification notes
==================

* Latency is counted from the edge at which a header moves on ``westN`` to the edge at which its
  decision is loaded into the east port register (``eastN_valid`` rises), and is 8 for a header that
  meets no hold. Throughput is decisions per second on one ``eastN`` with ``eastN_ready`` held at 1,
  at least 1,100 M per slice in the workload run of the *Wivenhoe-RTR verification* plan (sections
  "Traffic and the device model" and "Runs"). Each bank refusal costs its slice one cycle, each table
  write or read, of whichever copy, costs every slice one cycle, and a domain register write costs
  the cycles of its drain.
* A header error is injected through the check bits of ``westN_header``. At the top level, table and
  tag entry errors can be injected only into the SRAM models, because the configuration unit computes
  the check bits. At the slice level, ``cfg_op`` 1 and 2 write raw words with any check bits, and
  ``tag_rsp_entry`` carries any parity.
* The testbench keeps the ingress rule on ``westN_np_ready`` and the scheduler rules on
  ``eastN_ready`` and ``eastN_np_space``. Under those rules no header is lost, decisions leave each
  slice in order, and the tag pool is full again when all completions have returned.
