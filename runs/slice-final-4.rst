Fourth whole sign-off of the routed slice
=========================================

The slice's west and east edge pins were 0.072 um wide on M4 and 0.096 um on M6, between the
widths that the layers' width tables allow (M4 0.024 then 0.12 um, M6 0.032 then 0.16 um). The
slice's own sign-off did not count it, but its router did once the ports were taken away::

    [WARNING DRT-9952] 356 violation(s) show only when the ports are taken away, as laycheck
    also judges (first: net west_header[29]). Draw metal under these ports, or move them onto
    their wires.

and the block's router marked every wire that met a slice pin (716 on M4, 676 on M6). The flow of
5ceff7f draws the pins 0.12 um wide on M4 and 0.16 um on M6, still wide enough for a track of
the mirrored slices to run through them. Placement and the tree were unchanged, and the router
then left no marker at all.

.. table:: Sign-off figures

   ======================  ==================  ==================
   figure                  slice-final-3       slice-final-4
   ======================  ==================  ==================
   setup slack (SS)        +11.3 ps            +11.5 ps
   hold slack (FF)         +7.4 ps             +8.1 ps
   IR drop, VDD            0.42%               0.42%
   clock skew              24.5 ps             24.6 ps
   port skew               16.7 ps             16.8 ps
   clock slew (TT)         42.0 ps             42.0 ps
   router markers          356 without ports   none
   cell area               3734.4 um2          3736.9 um2
   power                   20.95 mW            20.94 mW
   ======================  ==================  ==================

The verdict was SIGNOFF PASS, with 27 checks passed and none failing. The bench, coverage,
mutants and gatesim checks passed in this run for the first time. They ran on the testbench of
b8c465c, which captures the back-pressure run's directed read, and on edits to the sensor
sequencer and the testbench that were not yet committed when the run started (the sequencer
keeps the sensor's clock running for 32 cycles after reset). Until those edits are in, the
gatesim failures of ``slice-final-3`` ("sensor trim 3, programmed 0") may return.

The run was made with ``--record``, and its figures are the ones in ``runs/signoff.csv``. The
abstract (LEF and the SS, TT and FF models) was written from this layout, so the block must be
rebuilt on the new pins.
