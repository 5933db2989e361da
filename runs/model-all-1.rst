Protocol and pipeline models, whole run (model-all-1)
=====================================================

``make model`` ran as a whole on the models of ``29d8252`` (``formal/tag_protocol.m`` and
``formal/tag_pipeline.m`` with the flush arming, the early read slot, the repeated slot-A read and
the settle of eight cycles), with ``MODEL_THREADS=8`` and the time limit of 300 s a run. The machine
also ran the slice's whole sign-off with six jobs at the time. It took 21 minutes from 10:13 to
10:35 UTC, compiles included, and every run ended as expected.

.. table:: Results

   ====================================  ========  =====================================
   part                                  result    longest run
   ====================================  ========  =====================================
   checked runs (protocol and pipeline)  8 pass    ``pipeline_early``, 1,480,924 states
                                                   in 82 s
   variants, each without one rule       27 stop   ``pipeline_one_free_port``, 37 s
                                         on their
                                         check
   ====================================  ========  =====================================

The three runs of the two RTL changes, from the log::

    pipeline_flush: PASS, 1575872 states, 4510740 rules fired in 56s. (56 s)
    pipeline_early: PASS, 1480924 states, 3902308 rules fired in 82s. (82 s)
    pipeline_flush_early: PASS, 296760 states, 703320 rules fired in 13s. (13 s)
    pipeline_flush_no_disarm: fails as it should, on "a busy tag has exactly one holder", 28895 states, 38235 rules fired in 0s. (0 s)
    pipeline_early_repeat_last: fails as it should, on "a busy tag has exactly one holder", 45943 states, 52567 rules fired in 1s. (1 s)
    pipeline_flush_early_settle_7: fails as it should, on "free of the flushed tag reaches the flush logic after the second step", 104377 states, 182994 rules fired in 4s. (4 s)

The state counts of the passing runs equal those of the earlier runs at three threads
(``runs/model-early-repeat.rst``). The variants stop at other states than at three threads, since
with several threads the first counterexample depends on the search order. No run came near the
time limit. What the models leave out is listed in *Model checking of the tag path*.
