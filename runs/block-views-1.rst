Hand-off views of the block and its timing models against flat timing
=====================================================================

This run builds the views that the chip team gets and compares the block's timing models with
flat timing of the routed block. Both levels were synthesized and laid out in the hand-off
checkout at ``76f9a76``, which differs from ``26be294`` only in leaving the thread count to the
router's command line, at four threads (``handoff-slice-1`` and ``handoff-top-1``). The route
stages reported the same figures as ``slice-route-5`` and ``top-route-3``: slice setup +5.7 ps
and hold +5.6 ps, block setup +31.4 ps and hold +4.4 ps, 116 gcell edges over the adjusted
capacity at the block and no router marker at either level. The views and checks below were then
made once more from scratch at ``3d5fb48`` with ``make handoff``, ``make check-handoff-cases``,
``make check-block-model`` and ``make check-block-model-case``, which all passed. No sign-off run
was made, so the figures rest on the flow's own extraction.

Slice timing models
-------------------

The slice's models were already written one corner a session (``FLOW_CORNER``) from an SDC that
skips ``set_driving_cell`` while ``timing_model`` is set. The FF view has its own delays, for
example 156.4 ps from ``clk`` to ``east_valid`` (late, ideal input, least load) against 194.4 ps
at TT and 263.7 ps at SS. We tried both traps of the router's model writer on the slice once.

.. table:: Slice SS and FF models written the wrong way, against the flow's

   ==================================================  =========================================
   session                                             difference from the flow's model
   ==================================================  =========================================
   SS, SDC with ``set_driving_cell`` on every input    none, the file is the same byte for byte
   SS and FF loaded together, FF model written         ``minimum_period`` 883.5 ps for 538.8 ps,
                                                       every arc the same
   ==================================================  =========================================

So in this version of the router only the minimum period shows the mixed corners, and the driver
changes nothing. The flow keeps both rules anyway. Each model session now also writes the SDC it
ran under, and ``scripts/check_handoff`` fails on a driver there and on any delay, clock tree path
or minimum period of a FF model that is not below the SS one (TT must lie between). Run on a copy
of the hand-off with the two-corner FF model, it printed::

    FAIL rtr_slice: FF is not faster than SS on clk minimum_period (883.50604 ps against 883.50604 ps)

Block model, flat or through the slice models
---------------------------------------------

The block's model has to see through the slices to their port registers. We wrote it two ways at
SS and FF. The flow's way reads both levels' routed netlists and SPEF flat (``read_spef -path``
for each slice copy) and writes the model from that. The other way reads the routed block with
the slices as macros, each timed by its own SS or FF model, which is what the block's layout
stages do. The second was a one-off session and is not in the flow. Both were compared with flat
timing by ``flow/top/model_check.tcl`` (below), model slack minus flat slack over 1,644 ports:

.. table:: Model minus flat, ps (positive where the model is optimistic)

   ====================  ==================  ==================
   check and boundary    flat model          through slice models
   ====================  ==================  ==================
   setup SS, ideal       -0.81 to +0.12      -2.34 to +0.46
   setup SS, driven      -0.77 to +1.21      -1.91 to +1.51
   hold FF, ideal        -0.30 to 0.00       -0.45 to +0.65
   hold FF, driven       -0.32 to 0.00       -0.46 to +0.62
   ====================  ==================  ==================

The flat model is closer everywhere and never optimistic on hold, where the slice-model way gave
up to 0.65 ps on the decisions, so the flow writes it flat. The errors of the slice models stack
on those of the block's own model in the second way. The flat session took 17 s a corner.

Every loaded net of the flat design had parasitics. ``report_parasitic_annotation`` listed 581
unannotated drivers, all of them unused ``CON`` outputs of full adders (544 in the slices, 37 in
the band), which drive no wire.

Block model against flat timing
-------------------------------

``make check-block-model`` times every port of the flat routed block and of the model of the same
corner under one SDC (``flow/top/model_check.sdc``): the block's clock, uncertainty and derates,
no driver, zero port delays against ``clk`` at the block pin, so that a port's slack reads the
arc that the model should give. It runs under two boundaries: ideal inputs with 10 fF loads, and
25 ps input slews with 4 fF loads, between the model's table points. The arcs below are what the
slack stands for: setup or hold time of an input at the ``clk`` pin, and clock to output.

.. list-table:: Worst port of each group, ideal boundary, ps
   :header-rows: 1
   :widths: 16 20 8 8 7 20 8 8 7

   * - Group
     - Setup at SS
     - Flat
     - Model
     - Diff
     - Hold at FF
     - Flat
     - Model
     - Diff
   * - ``westN_header``
     - ``west0_header[91]``
     - -30.63
     - -30.64
     - +0.01
     - ``west1_header[109]``
     - 46.57
     - 46.57
     - 0.00
   * - ``westN_valid``
     - ``west0_valid``
     - -18.18
     - -18.18
     - 0.00
     - ``west1_valid``
     - 69.09
     - 69.09
     - 0.00
   * - ``eastN_ready``
     - ``east3_ready``
     - 36.50
     - 36.50
     - 0.00
     - ``east2_ready``
     - 29.47
     - 29.47
     - 0.00
   * - ``mgmt_data``
     - ``mgmt_data[38]``
     - -60.77
     - -60.77
     - 0.00
     - ``mgmt_data[61]``
     - 99.74
     - 99.74
     - 0.00
   * - ``rst_n``
     - ``rst_n``
     - 129.52
     - 129.52
     - 0.00
     - ``rst_n``
     - 99.13
     - 99.13
     - 0.00
   * - ``eastN_decision``
     - ``east2_decision[112]``
     - 585.76
     - 586.53
     - -0.77
     - ``east2_decision[120]``
     - 315.91
     - 315.61
     - -0.30
   * - ``eastN_valid``
     - ``east2_valid``
     - 627.55
     - 628.37
     - -0.81
     - ``east2_valid``
     - 325.33
     - 325.09
     - -0.25
   * - ``westN_ready``
     - ``west1_ready``
     - 586.95
     - 587.48
     - -0.53
     - ``west0_ready``
     - 228.06
     - 227.93
     - -0.13
   * - ``mgmt_rsp_data``
     - ``mgmt_rsp_data[49]``
     - 533.05
     - 533.65
     - -0.60
     - ``mgmt_rsp_data[47]``
     - 251.23
     - 251.02
     - -0.21
   * - ``sensor_code``
     - ``sensor_code[1]``
     - 475.08
     - 475.61
     - -0.53
     - ``sensor_code[6]``
     - 235.42
     - 235.21
     - -0.21

With driven inputs the largest optimism was +1.21 ps, on the setup of ``west3_header[135]``
(59.13 ps flat, 57.92 ps in the model), and no hold was optimistic. Outputs read up to 0.8 ps
pessimistic at SS, because their 10 fF load lies between the table's points of 5.76 and
11.52 fF. The check fails where a port reads more than 2 ps better or 5 ps worse in the model.
Reading the FF model in the SS session (``check-block-model-case``) failed as it must, with lines
such as::

    FAIL SS setup ideal: west1_ready reads +220.30 ps in the model (bar +2.0 and -5.0)

Clock insertion at the port registers
-------------------------------------

The same sessions give the clock's arrival at the 2,350 or so flip-flops that capture a data port
(``west*``, ``east*``, ``mgmt_*``, ``sensor_*``) or launch to one, midway between early and late,
from the ``clk`` pin. Reset and scan, which reach far more registers, and clock gates are left
out.

.. table:: Insertion delay, ps

   ======  ==========  =====  ======  =====  ===========  =========
   corner  registers   mean   least   most   slice mean   band mean
   ======  ==========  =====  ======  =====  ===========  =========
   SS      2,363       243.2  222.8   248.5  244.2        226.5
   TT      2,358       190.6  170.7   195.4  191.6        173.8
   FF      2,352       163.1  142.8   167.6  164.0        146.0
   ======  ==========  =====  ======  =====  ===========  =========

The block models' clock tree paths, at an ideal clock edge, run from 216.9 to 361.6 ps at SS,
166.3 to 274.9 ps at TT and 139.7 to 228.3 ps at FF. They cover every register of the block,
gated branches and the sensor's clock included.

Views
-----

``make handoff`` took 1 min 27 s from the routed layouts, and ``scripts/check_handoff`` passed::

    rtr_slice: 1285 delays compared across SS, TT and FF
    rtr_slice: 660 signal pins in LEF and Liberty, supplies VDD, VSS
    wivenhoe_rtr: 3301 delays compared across SS, TT and FF
    wivenhoe_rtr: 1646 signal pins in LEF and Liberty, supplies VDD, VDDA, VSS
    wivenhoe_rtr.gds: top wivenhoe_rtr, rtr_slice drawn, 319 drawn cells, fakeregfile_128x64, thermal_sensor left as empty cells
    hand-off check: passed

In a clean clone of ``bce4662``, ``make handoff`` built both levels from the RTL and then the
views in 7 min 14 s at four threads, and its check passed. The block's DEF, LEF, SS and FF models,
netlist, SPEF of both levels, the slice's LEF and SS model and the block's func SDC were equal
byte for byte to those above. Only the header line of the pin tables, which names the commit,
differed.

The check's three bad cases (an SDC that sources a file, the SS model in place of the FF one, a model
constraint file with a driver) each failed with the expected line. A grep of the four SDC files
for ``source``, paths and file names found nothing. Every block pin of the LEF lies on its
layer's track in the R0 frame; mirrored about either axis or turned, 221 to 578 of them would not.
The scan flush of the routed netlists passed on all 36 chains (26,143 flip-flops).

Not checked
-----------

- The parasitics are the flow's extraction with the kit's rules, not sign-off's per-corner SPEF,
  and the models were compared with flat timing on those same parasitics only.
- The TT model was not compared with flat timing, and neither was hold at SS, setup at FF or the
  shift mode.
- Boundaries beyond 25 ps of input slew and 10 fF of load were not tried.
- The tag banks and the sensor stay empty cells in the GDS, since no drawing of them exists here.
