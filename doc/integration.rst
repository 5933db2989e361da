=========================
Wivenhoe-RTR integration
=========================

Wivenhoe-RTR sits between the ingress port clusters on its west side and the fabric scheduler on its
east side, and takes its configuration from the management port on its north side. It is one
rectangle about 1.4 times as wide as tall, with the thermal sensor and its VDDA bump at the centre.
Its behaviour at the ports is given in the *Wivenhoe-RTR interface*, and these notes cover what the
chip around it must provide.

Ports and budgets
=================

All data ports are timed to ``clk``. The delays below are the chip's share outside the block, in the
functional mode, and the block meets its share with one top-level buffer between most pins and their
slice registers.

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 38

   * - Ports
     - Edge
     - Outside (ps)
     - Note
   * - ``westN_valid``, ``westN_header``
     - west
     - 410 input
     - ``west1`` and ``west3`` within the band's height
   * - ``westN_ready``, ``westN_np_ready``
     - west
     - 410 output
     - registered
   * - ``eastN_valid``, ``eastN_decision``
     - east
     - 365 output
     - ``east0`` and ``east2`` within the band's height
   * - ``eastN_ready``, ``eastN_np_space``
     - east
     - 365 input
     - ``eastN_ready`` is used unregistered
   * - ``east_thermal_trip``
     - east
     - 365 output
     - registered, not reset
   * - ``mgmt_valid``, ``mgmt_data``, ``mgmt_last``, ``mgmt_rsp_ready``
     - north
     - 455 input
     -
   * - ``mgmt_ready``, ``mgmt_rsp_*``
     - north
     - 455 output
     - registered
   * - ``sensor_code``, ``sensor_valid``, ``sensor_alarm``
     - north
     - 455 output
     - registered, to the power manager
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - north, south
     - 3,000 in mode ``shift``
     - slices 0 and 1 south, the rest north

Every port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load.

Clock and reset
===============

``clk`` is the only clock, 1.1 GHz (0.909 ns) in operation and 100 MHz in scan shift, with 30 ps of
setup and 8 ps of hold uncertainty. It enters on the north edge near the centre. The block has no
divided or generated clock at its ports, and every port is timed to ``clk`` itself. ``rst_n`` is
synchronous and active low, so the chip's reset must be synchronized to ``clk`` before it reaches the
block. Reset takes effect at every rising edge at which ``rst_n`` is sampled 0. No west or management
port accepts a beat, and no decision or response is offered, until the cycle after the first edge at
which ``rst_n`` is sampled 1. ``east_thermal_trip`` keeps working through reset.

Sensor
======

The sensor needs its own VDDA bump at core voltage, placed over the sensor at the block centre, with
VSS shared with the block. It draws 1.2 mW. The block holds the drop on VDDA from the bump to the
sensor within 1.5%, the top level's share of the 2% budget. The sensor area of 12 × 8 um with its
4 um halo (20 × 16 um) is free of cells, and M1 to M5 carry no signals over the sensor. M8 and M9
over the block carry its power grid and the VDDA stub.

``east_thermal_trip`` is the sensor's asynchronous trip after a three-stage synchronizer. It follows
the trip about three ``clk`` cycles later and needs no further synchronizing on ``clk``.

Scan
====

There are 36 chains: eight per slice on ``scan_in[8N+7:8N]`` and ``scan_out[8N+7:8N]`` for slice N,
and four for the shared logic on bits 35 to 32. ``scan_en`` = 1 selects shift and opens every clock
gate. The chains are built from SDFH flip-flops, whose only output is inverting, so a chain of odd
length delivers its input inverted. The chain lengths are those of the hand-off netlist.

Ingress cluster
===============

The ingress cluster must keep posted requests, non-posted requests and completions in separate
queues, and may offer a non-posted request (MRd, MRdLk, IO, AtomicOp, configuration) on ``westN`` only
while ``westN_np_ready`` is 1. Posted requests and completions may be offered at any time, so
completions that free tags are never stuck behind waiting reads. Once offered, a header stays on
``westN_header`` with ``westN_valid`` high until it moves. A header carries its domain and source port
and its SEC-DED check bits, computed as the interface specifies.

Fabric scheduler
================

The scheduler takes decisions on ``eastN`` and must keep two rules.

* ``eastN_ready`` never waits for non-posted credit. It may fall only for reasons that apply to every
  decision, whatever its type.
* ``eastN_np_space`` is 1 only while the scheduler can still accept 20 more non-posted decisions from
  that slice. While it is 0, the slice stops admitting non-posted requests, and up to 20 that were
  already admitted still arrive.

``eastN_ready`` reaches the east register, the queue pop and the credit counter in the same cycle, so
it should come from a register on the scheduler's side. A decision with the poison bit set goes to
the destination it names, which for an error decision is the domain's error port.
