=========================
Wivenhoe-RTR integration
=========================

Wivenhoe-RTR sits between the ingress port clusters on its west side and the fabric scheduler on its
east side, and takes its configuration from the management port on its north side. It is one hard
block of 278.208 × 199.800 um, with four hardened slices in two columns, the band of shared logic
across the middle and the thermal sensor with its VDDA bump at the centre. Its behaviour at the ports
is given in the *Wivenhoe-RTR interface*. These notes cover what the chip around it must provide and
what the chip team gets from ``make handoff``.

Unless a row says otherwise, the figures below come from run ``block-views-2``, on the release 1.0
layouts of the RTL of ``2702d90`` built by the flow of ``bd66d4f``, which sign-off judged in runs
``slice-final-6`` and ``top-final-3``. Release 1.1 changed the completion path inside the block
and the slice's pins toward the band, but not the block's ports, outline, sensor place or pin
edges. Its layouts (record ``route-window-1``) have not yet been through ``make handoff`` and
``make check-block-model``, so the views' timing figures below are those of release 1.0. The
records of every run are in ``runs/``.

Placement
=========

The block must be placed in R0. Its pins lie on the kit's routing tracks as the flow lays them
out (M4 and M5 every 48 nm from 12 nm, M6 and M7 every 64 nm from 16 nm), and they stay on the
chip's tracks when the block's origin lies on a multiple of 0.192 um in x and y from the chip's
track origin. In any other orientation 221 to 578 of the 1,646 pins leave their tracks (run
``block-views-1``, whose pin places the final layouts keep).

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Value
   * - outline
     - 278.208 × 199.800 um (55,586 um²), 1.39:1
   * - orientation
     - R0 only
   * - origin
     - a multiple of 0.192 um in x and y
   * - sensor, in the block's frame
     - 12 × 8 um at (133.104, 95.865), centre (139.104, 99.865)
   * - signal pins
     - west 716, east 709, north 189, south 32
   * - supply pins
     - VDD, VSS and VDDA straps on M9

Every signal pin is a rectangle on the block's edge, 0.5 um deep and exactly as wide as a wire of
its layer (24 nm on M4 and M5, 32 nm on M6 and M7). M4 and M6 allow only rectangles, so a chip
wire must meet a pin end-on, on the pin's layer and at the pin's width. A wider wire makes a T
joint that the router marks as a fault, which is how the block itself meets its slices.

The block uses every routing layer over its whole area. M1 to M7 carry its cells and signals, M8
its supply straps and M9 its supply straps and the VDDA stub, so the LEF covers M1 to M8 over the
whole outline and gives the M9 straps as the supply pins. No routing layer is left free above the
block. The chip reaches it only at its edge pins and, from the bump layer, at the M9 straps.

Pins and budgets
================

The tables below are generated from the block's and the slice's LEF and plain SDC (see the first
lines of the included file). The slice's table is there for flat timing and for the coming RTL
change, since the chip meets only the block's pins. A budget is the time that the chip may take
outside the block in mode ``func``, counted from the mean clock arrival at the block's registers,
and every ``-min`` delay is 0. In mode ``shift`` every block port has 3,000 ps outside. The block
was timed with a ``BUFx2_ASAP7_75t_R`` driving every input and 10 fF on every output.

.. include:: integration_pins.rst

``west0``, ``west2``, ``east1`` and ``east3`` lie beside their slices on M4, at the slice's pin
pitch of 0.288 um. ``west1``, ``west3``, ``east0`` and ``east2`` lie within the band's height, one
group of each pair on M4 and the other on M6, at a pitch of 0.192 um. The north pins near the
centre alternate between M5 and M7.

Of the inputs, only ``eastN_ready`` acts inside the block in its own cycle (on the east register's
load, the queue pop and the credit counter), so it should come from a register on the scheduler's
side. ``westN_ready``, ``westN_np_ready``, ``eastN_valid``, ``mgmt_ready``, the management
responses and the sensor outputs all come from registers. No output has a combinational path from
an input.

Clock
=====

``clk`` is the only clock, 1.1 GHz (909 ps) in operation and 100 MHz in scan shift, with 30 ps of
setup and 8 ps of hold uncertainty. It enters on the north edge on M7 at x = 138.448 um. The block
has no divided or generated clock at its ports.

Inside the block a trunk and the band's tree feed the four slice clock pins and the band's
registers, and each slice has its own tree. The clock reaches the registers behind the data ports
(``west*``, ``east*``, ``mgmt_*``, ``sensor_*``) after the insertion delays below, from the ``clk``
pin to each register, midway between the early and the late arrival.

.. list-table:: Insertion delay to the port registers (run ``block-views-2``)
   :header-rows: 1
   :widths: 16 16 16 16 18 18

   * - Corner
     - Mean (ps)
     - Least (ps)
     - Most (ps)
     - Slices, mean (ps)
     - Band, mean (ps)
   * - SS
     - 240.9
     - 232.0
     - 245.3
     - 240.8
     - 242.4
   * - TT
     - 188.8
     - 180.8
     - 193.0
     - 188.9
     - 187.6
   * - FF
     - 161.7
     - 152.8
     - 165.7
     - 161.8
     - 159.9

The port budgets count from the mean arrival at the block's registers, so the chip's registers
that launch into the block or capture from it should be clocked at about the same time. The chip's
tree must therefore reach the block's ``clk`` pin about one insertion delay ahead of those
registers, which the timing models' clock tree paths tell a tree builder (214.9 to 358.7 ps at SS and
134.6 to 229.0 ps at FF for a rising clock at the smallest input slew, every register of the block
included). For example, a header bit of
``west0`` may take 410 ps outside at SS when the chip's launching register sees its clock at the
block's mean arrival. If that register is clocked 20 ps later, 390 ps are left.

The budgets assume that every port register lies within 45.5 ps of the mean arrival (5% of the
period), which the project checks on the flat layout. The final layouts measured 8.2 ps at SS and
8.3 ps at FF (run ``own-checks-3``). The plain SDC names the register nearest the mean at every
corner as the reference pin of each port delay
(``u_tag_xbar.g_bank[1].u_bank.domain_q[102]$_DFFE_PP_/CLK`` in these layouts).

Reset
=====

``rst_n`` is synchronous and active low, so the chip must synchronize its reset to ``clk`` before it
reaches the block. It has a budget of 455 ps outside. Reset takes effect at every rising edge at which
``rst_n`` is sampled 0, and it drops every header in flight without a decision. The outputs do the
following after every edge that samples ``rst_n`` = 0.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Output
     - After every edge that samples ``rst_n`` = 0
   * - ``westN_ready``, ``westN_np_ready``, ``mgmt_ready``
     - 0, so no header or command beat moves
   * - ``eastN_valid``, ``mgmt_rsp_valid``
     - 0, so no decision or response is offered
   * - ``sensor_code``, ``sensor_valid``, ``sensor_alarm``
     - 0
   * - ``east_thermal_trip``
     - keeps following the sensor, since its synchronizer has no reset
   * - data outputs (``eastN_decision``, ``mgmt_rsp_data``)
     - not defined, since their valid is 0

The ready and valid outputs come from registers, so at the first edge that samples ``rst_n`` = 0 a
header or command beat can still be taken, and is then dropped with the rest in flight, and a
decision or response beat can still leave. A response that the reset cuts ends without its last
beat.

``westN_ready`` and ``mgmt_ready`` rise in the cycle after the first edge at which ``rst_n`` is
sampled 1 (edge R). ``westN_np_ready`` stays 0 for the quiet time, 512 cycles after R unless
software writes another, so that late completions of requests from before the reset find no new
owner. The other effects of a reset are listed in the *Wivenhoe-RTR interface*, section "Reset".

Scan
====

There are 36 chains of SDFH flip-flops, stitched by location after placement. Slice N holds the
chains on ``scan_in[8N+7:8N]`` and ``scan_out[8N+7:8N]``, and the band those on bits 35 to 32. The
pins of slices 0 and 1 are on the south edge, those of slices 2 and 3 and of the band on the north
edge. ``scan_en`` = 1 selects shift and opens every clock gate, and it must be held at 0 in
operation. Shift runs at 100 MHz (10 ns), with 3,000 ps outside for every port.

The SDFH flip-flop has only an inverting output, so a chain of odd length delivers its input
inverted. The lengths below are those that the scan flush traced through the routed netlists of
run ``own-checks-3``. They change with every netlist, so a pattern generator should take them
from the hand-off netlists.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Chains
     - Flip-flops
     - Output
   * - bits 8N to 8N+6 of each slice
     - 653
     - inverted
   * - bit 8N+7 of each slice
     - 652
     - as shifted in
   * - bits 32 to 34 (band)
     - 1,408
     - as shifted in
   * - bit 35 (band)
     - 1,407
     - inverted

The flush of all 36 chains (26,523 flip-flops) passed in that run.

Power
=====

The block takes VDD and VSS from bumps over its whole area and VDDA from one bump over the sensor.
VDD and VSS bumps each lie on a 40 um grid, the two grids offset by 20 um in x and y, and the VDDA
bump stands in place of the VDD bump at the block centre. We took each bump's pad as 20 um square,
an assumption of the package interface that the chip team should confirm. A pad feeds every M9
strap of its net that lies wholly under it.

.. list-table:: Bump centres in the block's frame
   :header-rows: 1
   :widths: 12 12 38 38

   * - Net
     - Bumps
     - x (um)
     - y (um)
   * - VDD
     - 34
     - 19.104 + 40 i, i = 0 to 6
     - 19.865 + 40 j, j = 0 to 4, without the VDDA place
   * - VSS
     - 24
     - 39.104 + 40 i, i = 0 to 5
     - 39.865 + 40 j, j = 0 to 3
   * - VDDA
     - 1
     - 139.104
     - 99.865

M9 carries 4 um straps every 10 um for each net, upright, and M8 carries 2 um straps every 6 um
for each net, across. Both layers carry only supply. The VDD straps of M8 and M9 are cut back 1 um
past the sensor, and a VDDA stub on M8 and M9 takes their place between the VDDA bump and the
sensor's M7 straps. The sensor draws 1.2 mW from VDDA at core voltage and shares VSS with the block.

The block's static IR budget of 2% of VDD counts from the pads to the cells, 0.5% in a slice and
1.5% at the top level. The final layouts used 1.40% on VDD and 1.11% on VSS with both levels
added, and 0.47% on VDDA (runs ``own-checks-3`` and ``top-final-3``), with the block drawing about
147 mW at sign-off. The block's analysis holds the pads at the full supply, so any drop ahead of
the pads (package, bumps and the chip's own grid) is the chip's and adds to these figures.

Sensor
======

The sensor's area of 12 × 8 um with its 4 um halo (20 × 16 um) is free of cells, and the block
routes no signal over it on M1 to M5. The chip keeps out of it because it cannot route over the
block at all, and it must put no bump over the sensor but the VDDA one.

``east_thermal_trip`` is the sensor's asynchronous trip after a three-stage synchronizer. It leaves
on the east edge on M6 at y = 116.880 um, follows the trip about three ``clk`` cycles later, needs no
further synchronizing on ``clk`` and is not reset. Its budget is that of the east outputs, 365 ps.
The sensor's codes leave on the north edge as ``sensor_code``, ``sensor_valid`` and
``sensor_alarm``, which the *Wivenhoe-RTR interface* describes.

Ingress cluster
===============

The ingress cluster must keep posted requests, non-posted requests and completions in separate queues,
and may offer a non-posted request (MRd, MRdLk, IO, AtomicOp, configuration) on ``westN`` only in a
cycle in which ``westN_ready`` and ``westN_np_ready`` are both 1. Posted requests and completions may
be offered at any time, so completions that free tags are never stuck behind waiting reads. Once
offered, a header stays on ``westN_header`` with ``westN_valid`` high until it moves. A header carries
its domain and source port and its SEC-DED check bits, computed as the interface specifies.

Fabric scheduler
================

The scheduler takes decisions on ``eastN`` and must keep two rules.

* ``eastN_ready`` never waits for non-posted credit. It may fall only for reasons that apply to every
  decision, whatever its type.
* ``eastN_np_space`` is 1 only while the scheduler can still accept 20 more non-posted decisions from
  that slice. While it is 0, the slice stops admitting non-posted requests, and up to 20 that were
  already admitted still arrive.

A decision with the poison bit set goes to the destination it names, which for an error decision is
the domain's error port.

Hand-off views
==============

``make handoff`` builds both levels to GDS if they are not built, from the same layouts that
``make signoff`` judges, and collects the views below in ``build/handoff/``. It ends with a check of
the folder (``scripts/check_handoff``), which fails on a missing view, on an SDC that sources or
names a file, on a timing model whose FF delays are not below its SS ones or that was written under
a driver, and on a GDS without the slices drawn in it.

.. list-table::
   :header-rows: 1
   :widths: 30 32 38

   * - File
     - Content
     - Made by
   * - ``wivenhoe_rtr.gds``
     - the block, with the routed slice's GDS merged into the four slice cells
     - KLayout, from the routed DEF and the kit's cells, then the merge
   * - ``wivenhoe_rtr.lef``
     - outline, signal pins, M9 supply straps as pins, M1 to M8 covered
     - the router, from the routed block, one session
   * - ``wivenhoe_rtr_ss.lib``, ``_tt``, ``_ff``
     - the block's timing model at SS, TT and FF
     - the router's model writer, one session a corner, from both levels' routed netlists and
       SPEF read flat, with no driver in the SDC
   * - ``rtr_slice.lef``
     - the slice's outline, pins and supply pins on M6, M1 to M6 covered
     - the router's abstract writer, from the routed slice
   * - ``rtr_slice_ss.lib``, ``_tt``, ``_ff``
     - the slice's timing model at SS, TT and FF
     - the router's model writer, one session a corner, from the routed slice, with no driver
   * - ``thermal_sensor.lef``, ``_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - the sensor's own views
     - written by hand for the project, as the *Wivenhoe-RTR specification* gives them
   * - ``wivenhoe_rtr.v``, ``rtr_slice.v``
     - each level's own routed netlist, fill, tap and decap cells included
     - the router, at the end of each level's ECO stage after routing
   * - ``wivenhoe_rtr_flat.v``
     - both levels in one module, kit cells and macros as instances
     - Yosys, flattening the two routed netlists
   * - ``wivenhoe_rtr.spef``, ``rtr_slice.spef``
     - each level's parasitics after its ECO stage
     - the router's extraction with the kit's rules, one file for all corners
   * - ``wivenhoe_rtr_func.sdc``, ``_shift.sdc``, ``rtr_slice_func.sdc``, ``_shift.sdc``
     - each level's constraints of both modes as plain SDC, in ps and fF
     - the router, reading the project's SDC on the routed layout and writing back what it set
   * - ``budgets.rst``
     - the *Timing budgets* page, how each slice budget follows from the block's
     - copied
   * - ``integration.rst``, ``integration_pins.rst``
     - these notes, with pin tables made afresh from the views of this hand-off
     - copied, and ``scripts/pin_table``

To time the block flat, read both netlists (or the flat one), link ``wivenhoe_rtr`` and read the
SPEF on these instance paths. In a chip, put the block's own instance path in front of each.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - SPEF
     - Instance paths
   * - ``wivenhoe_rtr.spef``
     - the block itself (no path when the block is the top)
   * - ``rtr_slice.spef``
     - ``u_slice0``, ``u_slice1``, ``u_slice2`` and ``u_slice3``, the same file on each

``flow/top/model.tcl`` reads them this way, and every loaded net was annotated (run
``block-views-1``). The block's models were written from that flat reading rather than through
the slice models, because the slice models' errors then stack on the block model's. Against flat
timing of every port on the final layouts, the flat-written models read between 0.83 ps worse and
1.35 ps better at SS setup and between 0.32 ps worse and 0.01 ps better at FF hold (run
``block-views-2``). Written through the slice models, they read up to 0.65 ps better on FF hold in
run ``block-views-1``.

The models reproduce flat timing when the chip applies the block's own OCV derates (0.95 early and
1.05 late on cell and net delays) to cell delays, as the comparison did. Their setup and hold
checks already carry those derates, so the chip should not derate the model's checks again.

Known limits and open items
===========================

- Release 1.1's hand-off views have not been built: ``make handoff`` and ``make check-block-model``
  ran on release 1.0's layouts only (``block-views-2``).
- The GDS holds the tag banks (``fakeregfile_128x64``) and the sensor (``thermal_sensor``) as empty
  cells, because no drawing of either exists in the kit or the project. Their owners' drawings must
  be put in at chip level, and the chip's DRC and LVS cannot judge those areas before that.
- The SPEF and the models rest on the router's extraction with the kit's one set of rules, not on
  sign-off's parasitics of each corner. The models were compared with flat timing on that same
  extraction only, and the TT model, hold at SS, setup at FF and mode ``shift`` were not compared.
- The tag bank and SRAM views are typical only. The SDC covers them with a derate of ±10%, and the
  block's SS and FF models rest on those views rather than on views of their own corners.
- Sign-off's drc check judges 112 of the block's 560 windows and 36 of the slice's 91 in one draw.
  On the final layouts three draws of each level passed (runs ``top-final-3``, ``slice-final-6``
  and the drc check alone with seeds 2 and 3, ``top-drc-final-seed2`` and ``-seed3``,
  ``slice-drc-final-seed2`` and ``-seed3``). The draws may overlap, so between 112 and 336 of the
  block's windows and between 36 and 91 of the slice's were judged. The other windows were not.
- The 20 um bump pad is an assumption, and the IR figures depend on it.
- The ingress cluster must keep the ``westN_np_ready`` rule. In a trial on release 1.0 that broke
  it, slice 1 took 300 reads with no completion, handed tag 0 out again while a read still held it,
  and its free count wrapped from 256 to 468, after which ``westN_np_ready`` rose again (run
  ``mutant-106``). Under the rule, a header always finds a free tag, which is proved at the slice
  (*Wivenhoe-RTR verification*, Tag pool). The block's half of that argument (Tag owner) is proved on
  release 1.1 for all four banks and slices.
- Reads of one tag from two slices are not ordered against each other (*Wivenhoe-RTR
  specification*, Tag path). Only a faulty completer sends completions of one tag into two slices,
  and then whichever is read first is restored and the other is unexpected.
