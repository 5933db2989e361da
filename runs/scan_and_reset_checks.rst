Scan flush and four-state reset check
=====================================

The scan flush and the four-state reset check were run on the placed slice and block (stage
``4_place``, netlists written from the placed databases) and on the top RTL. Scan is inserted in
the layout: ``flow/scan/swap.tcl`` swaps every flip-flop for its SDFH twin after the floorplan, and
``flow/scan/stitch.tcl`` stitches the chains by location after the first global placement. The
three stages of the trip synchronizer stay plain flip-flops, so no chain starts or ends on one.

Commands, from the repository root, with ``slice.v`` and ``block.v`` written from the placed
databases (``write_verilog``)::

    scripts/scan_flush slice.v
    scripts/scan_flush block.v slice.v
    scripts/four_state
    scripts/four_state --patch tests/cases/four_state_alarm_reset.patch

The flush traces every chain from ``scan_in`` to ``scan_out`` through buffers and inverters,
compares it with the stitched description (``build/<level>/scan/chains.txt``) and shifts a pattern
through all chains at once at the 10 ns shift clock, with ``scan_en`` = 1, ``rst_n`` = 1 and every
other input low. The pattern is 0011 repeated, then a walking one, then pseudo-random bits, and
each chain must deliver it exactly its length later with its inversion. The simulation starts
from unknown state, so a flop that never shifts shows up as an unknown or wrong bit.

Chains
------

========================  ======  =====================  ======  ======  ==============
Level                     Chains  Length                 Flops   Result  Run time
========================  ======  =====================  ======  ======  ==============
``rtr_slice``             8       626 (0 to 3), 625      5,004   passed  9.4 s
shared logic              4       1,319                  5,276   passed  with the block
``wivenhoe_rtr``, flat    36      as above               25,292  passed  16.1 s
========================  ======  =====================  ======  ======  ==============

Every SDFH output is inverting, so chains 4 to 7 of a slice (odd length) and the four band chains
deliver their input inverted. After ``repair_design`` the slice's ``scan_en`` drives 5,033 pins
through 270 buffers in 8 levels (largest fanout 47), and the block's drives 5,281 through 505
buffers in 13 levels (largest fanout 23).

Chain wiring
------------

The timing-driven incremental placement that follows the stitch moves the flip-flops, and the
chain order then no longer follows them. A second run of ``stitch.tcl`` after that placement
takes the chains apart, removes the buffers that drove only SI pins and orders them again. The
figures below are the summed distance between successive flops of a level's chains, from a rerun
of the placement steps with the second run added. The flow's own slice database, stitched once,
has 11.0 mm.

==============  =========  ===============  ===============  ===============
Level           Stitched   Incremental      Stitched again   Legalized
==============  =========  ===============  ===============  ===============
``rtr_slice``   7.0 mm     11.8 mm          6.9 mm           7.1 mm
shared logic    10.1 mm    13.0 mm          11.7 mm          11.7 mm
==============  =========  ===============  ===============  ===============

Bad inputs
----------

Each check was seen to fail on a bad input. ``tests/cases/scan_break.py`` writes a copy of a
netlist with the SI or the SE pin of one flop tied low, and the two patches remove the reset of
one control register.

======================================  =============================================================
Input                                   Result (exit 1)
======================================  =============================================================
slice netlist, one SI tied low          ``chain 0: u_decision.stage5_tag_entry[8]$_DFF_P_ leads
                                        nowhere``, ``23 scan flops lie on no chain``
slice netlist, one SE tied low          ``chain 0 length 626 FAILED, 62 of 96 shifts wrong, first at
                                        shift 626``
block netlist, one SI tied low          ``chain 34: u_tag_xbar.g_bank[1].u_bank.valid_q[58]$_SDFFE_PP0P_
                                        leads nowhere``, ``566 scan flops lie on no chain``
block netlist, one SE tied low          ``chain 34 length 1319 FAILED, 96 of 96 shifts wrong, first
                                        at shift 1319``
``four_state_alarm_reset.patch``        ``sensor_alarm unknown in 21 of 21 cycles`` with driven and
                                        with unknown data inputs
``four_state_east_valid_reset.patch``   ``east0_valid`` to ``east3_valid`` unknown in the first cycle
                                        after reset, in both runs
======================================  =============================================================

The clean RTL passes the four-state check: all 18 control outputs are known for the 20 cycles
after reset, in one copy with every input driven and in one with every data input unknown.

Not checked
-----------

The flush has run on placed netlists only. Clock tree, hold repair and routing come later and
can add buffers on the shift paths, so the flush must run again on the routed netlists. Hold on
the shift paths is left to the flow's hold repair.
