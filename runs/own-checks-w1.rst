Own checks on the release 1.1 layouts (own-checks-w1)
=====================================================

The project's own checks that do not need the block's IR analysis were run on the release 1.1
layouts, reading the slice's whole sign-off run (``slice-final-w2``) and the block's run of a few
checks (``top-check-w4``), whose extraction and netlists they take::

    make SLICE_RUN=.../slice-final-w2 TOP_RUN=.../top-check-w4 flat-timing port-skew slvt-share sensor-checks

All four passed, in 1 min 10 s.

====================================  ===========================================================
Check                                 Result
====================================  ===========================================================
flat timing across both levels        setup +2.7 ps at SS (func), hold +10.3 ps at FF, every net
                                      annotated
port registers against the mean       15.4 ps at SS and 10.2 ps at FF, bar 45.5 ps
clock arrival, both levels
SLVT share                            slice 11.0%, block level 19.4%, block with four slices 13.7%
                                      (at most 35%)
sensor surroundings                   0.035 um from the block centre, no cell within 4 um, no signal
                                      on M1 to M5 over it
====================================  ===========================================================

Not run: the summed IR drop (``make ir-sum``), which needs the block's IR analysis from its whole
sign-off, and the four-state check and scan flush on the routed netlists.
