Timing budgets
==============

The block is timed flat in the end, but each slice is closed on its own first, against port delays
that stand for everything outside it. This page derives those delays from the block's port budgets
and from the shared logic's part of each cycle. Every figure is in picoseconds at the slow corner.

The clock period is 909 ps in mode ``func``, and setup uncertainty takes 30 ps, so a path has 879 ps.
All delays count from the mean clock arrival at the registers (the SDC's ``at_mean_arrival``), and
every ``-min`` delay is 0. In mode ``shift`` every block port has 3000 ps outside and every slice
port 3100 ps, which the 10 ns shift period covers many times over, so the rest of this page is about
``func``.

How a slice budget is made
--------------------------

For a port group that runs between a block pin and a slice pin, the slice's delay is the block's
budget plus the top level's share, which is the wire and buffers from the block pin to the slice pin.
What is left of the 879 ps belongs to the slice. For example, a header bit of ``west1`` has 410 ps
outside the block and crosses the band to slice 1's west edge, which takes up to 250 ps, so the
slice sees an input delay of 660 ps and keeps 219 ps for its input buffer, the skid buffer's select
and the west register's setup.

Two kinds of crossing occur, because one slice abstract serves all four places. ``west0``,
``west2``, ``east1`` and ``east3`` are beside their slices, with one port buffer and a few
micrometres of wire. ``west1``, ``west3``, ``east0`` and ``east2`` lie in the band and cross about
150 um of it, plus the channel, to reach their slices. The slice budget takes the worse of the two.

The top-level shares below were first estimated at 100 ps for the band crossing (two buffers and
150 um of M6 or M7). The placed block measured far more, so the figures now follow the placement.
They were read from the placed block before the clock tree, with ideal clocks and wires priced on M6
and M7, and stay estimates until the block is routed and extracted.

West and east interfaces
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 14 12 12

   * - Port group
     - Dir
     - Block
     - Top share (placed: beside / band)
     - Slice delay
     - Left in slice
   * - ``west_valid``, ``west_header``
     - in
     - 410
     - 250 (47 / 261)
     - 660
     - 219
   * - ``west_ready``, ``west_np_ready``
     - out
     - 410
     - 220 (51 / 219)
     - 630
     - 249
   * - ``east_valid``, ``east_decision``
     - out
     - 365
     - 270 (54 / 290)
     - 635
     - 244
   * - ``east_ready``, ``east_np_space``
     - in
     - 365
     - 200 (41 / 199)
     - 565
     - 314

``east_ready`` is the tight one inside the slice, because it drives the east register's load, the
queue pop and the credit counter without a register, and the credit decides ``tag_req_valid`` in the
same cycle. In the placed slice that path kept 23 ps of slack.

The band crossings measured up to 261 ps for the headers and 290 ps for the decisions, against
design figures of 250 and 270 ps. The slices used less than they were given (for example 143 to
153 ps from clock to ``east_decision`` against 244 ps), so both block budgets still held at
placement, with 72 ps to spare on each side.

Tag request and grant
---------------------

A proxy completion's bank read request leaves the slice's stage-1 register, reaches the four bank
arbiters in the band, and the grant comes back to hold the slice's front, all in cycle 1. The 879 ps
are split three ways.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Budget
     - Placed slice
     - Placed block
   * - slice: stage-1 register to the ``tag_req_*`` pins
     - 160
     - 139
     - 119 to 125
   * - top: wires to the arbiters, arbitration, grant wire back
     - 380
     -
     - 411
   * - slice: ``tag_req_grant`` pin to the front registers, with setup
     - 339
     - 292
     - 290

The slice therefore has an output delay of 380 + 339 = 719 ps on ``tag_req_*`` and an input delay
of 160 + 380 = 540 ps on ``tag_req_grant``. The band's share came out 31 ps over its figure, which the
two slice shares made up: the whole loop had 53 ps of slack in the placed block.

``tag_req_last`` is the exception among the request outputs. The band does not arbitrate on it. It
only closes a shared read and, for a read made at the last edge, decides the valid bit's clear at the
end of cycle 1, so the slice works the flag out from the stage-1 header in cycle 1 instead of behind
the header correction in cycle 0. Its output delay of
300 ps covers the crossing and the read slot's select in the band, and leaves the slice 579 ps for
the byte count, length and status compare. An output delay of 400 ps made the synthesis estimate of
the slice miss by 60 ps on this port.

The early read request (``tag_early_owner``, ``tag_early_index``, ``tag_early_domain`` and
``tag_req_early``) takes the same 719 ps as the stage-1 request, since the bank's early pick sits
beside its read order and finishes in the same cycle. These outputs leave the slice from a register.
``tag_early_valid`` comes out of the compare of the west port register's raw requester bus with the
eight proxy bus registers in cycle 0, because the west input had no time left for it (the compare
before the register missed by 175 ps in synthesis), and it gets an output delay of 600 ps. The band
needs it only for the early pick, which waits for this cycle's grants anyway. The figures below for
the early outputs are from release 1.0. In ``slice-final-6`` the worst output path of the slice
ran to ``tag_early_owner[1]`` with 51.7 ps of setup to spare, and no output had less than 35.7 ps
of hold at FF.

Shared-logic buses
------------------

These buses run between a slice's north edge and the band's logic. The slice launches every output
from a register, and it registers every input of these buses close to its edge, so most of the cycle
is given to the band, whose wires to the far slices are long and whose logic on some of these paths
is wide (the read-slot select and return lanes, the configuration unit's read multiplexer). The frees
from the crossbar are registered at the slice's pins as well, and reach the bitmap and the free count
only in the next cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 10 14 14 22

   * - Port group
     - Dir
     - Slice delay
     - Left in slice
     - Placed (arrival at the slice pin in the block, or clock-to-pin in the slice)
   * - ``tag_rsp_entry``, ``tag_rsp_hit``
     - in
     - 550
     - 329
     - 214 to 301
   * - ``free_in_valid``, ``free_in_index``
     - in
     - 600
     - 279
     - 366 to 404
   * - ``cfg_valid``, ``cfg_op``, ``cfg_index``, ``cfg_select``, ``cfg_data``
     - in
     - 520
     - 359
     - 237 to 501
   * - ``tag_wr_*``, ``tag_alloc_*``
     - out
     - 600
     - 279
     - 232
   * - ``tag_req_last``
     - out
     - 300
     - 579
     -
   * - ``cfg_done``, ``cfg_rd_data``
     - out
     - 600
     - 279
     - 163

The placed figures were read before the frees were registered at the slice's pins, before the
``tag_req_last`` flag existed, and for ``tag_rsp_*`` and ``tag_wr_*`` in release 1.0. The free's
arrival at the slice pin comes from the band's crossbar register and did not change. In release 1.1
``tag_rsp_*`` comes from the band's return-lane register at edge 6 and is registered at the slice's
pins at edge 7, which only moves it four edges later. ``tag_alloc_*`` replaces the slice's frees
(the band forms them from the return lane) and leaves from registers like ``tag_wr_*``.

Frees once also cleared the valid bit of their tag in the owner's bank. A free from one side of the
block decoded into the 256 valid bits of a bank on the other side in one cycle and missed on the
placed block's global routes. The RTL has removed that path. A last completion's own bank read now
clears the valid bit, so a free only passes the free crossbar's register in the band, and the slice
registers it at its pins before the bitmap. In synthesis, by ideal wires, the band's side of a free
now has 608 ps of slack from the slice pin to the crossbar register (67 ps into the valid bits
before), and the slice's side 218 ps into its pin register (-203 ps into the bitmap before).

Reset, scan and the slice number
--------------------------------

``rst_n`` and ``scan_en`` enter on the block's north edge with 455 ps outside. The top level takes
100 ps to reach the farthest slice, so the slice sees 555 ps (the placed block took 95 to 99 ps).
``scan_in`` and ``scan_out`` have 455 ps outside and one buffer at the slice's outer edge, 30 ps, so
the slice sees 485 ps. ``slice_id`` is tied to a constant beside each slice at the top level and gets
an input delay of 100 ps, which covers the tie cell and its short wire to the slice pin. Its paths
are timed like any other input's, because cutting them left the input unconstrained.

Block-only ports
----------------

``mgmt_*`` (455 ps), ``sensor_*`` (455 ps) and ``east_thermal_trip`` (365 ps) are timed at the block
alone. At placement they kept 84, 96, 160 and 233 ps of slack. The sensor's asynchronous ``trip``
is bounded by a maximum delay of one functional period to the synchronizer's first stage, with no
hold check, because it has no relation to ``clk``.
