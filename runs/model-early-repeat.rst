Model runs for the repeated slot-A read and the eight-cycle flush settle
========================================================================

The RTL's early slot went in with two differences from the model. A slot-A read of a completion that
is not last also serves the slice's next header for the same entry as that header's early read, and
the second flush step now comes at least eight cycles after the first. We added the repeat as
``EARLY_REPEAT`` and the settle as ``FLUSH_SETTLE``. While doing so we found that the model's cancel
counted a free passing the crossbar register at B itself, one edge later than the RTL's cancel
register can see it. The cancel now looks at the crossbar register of the edge before, from A + 2
on, and a new check fails when a second step is accepted while a free of the tag is still on its
way. With that alignment the old model's minimum of A + 7 matches the RTL's old settle for slot-A
reads, and an early read needs eight.

Runs
----

All runs used ``formal/run_model.sh`` with ``MODEL_THREADS=3`` on commit ``81468b0`` unless a thread
count is given. The machine was shared (load average about 4). ``make model`` as a whole was not
run again.

.. table:: Runs of the changed model

   ==============================  ========  =========  ===========  ======  ================
   run                             expected  states     rules fired  time    one thread
   ==============================  ========  =========  ===========  ======  ================
   pipeline_early                  pass      1,480,924  3,902,308    165 s
   pipeline_flush                  pass      1,575,872  4,510,740    118 s
   pipeline_flush_early            pass      296,760    703,320      25 s
   pipeline_early_repeat_last      fails     64,587     81,101       3 s     389,705 states
   pipeline_flush_early_settle_7   fails     133,264    258,999      10 s    148,096 states
   pipeline_flush_no_disarm        fails     197,125    363,724      10 s    264,456 states
   ==============================  ========  =========  ===========  ======  ================

The three-thread figures of ``pipeline_early``, ``pipeline_flush`` and the three variants were taken
before the last cover edit (the ``REFUSALS`` waiver), which changes no run that leaves ``REFUSALS`` on.
``pipeline_flush_early`` and the one-thread figures are from the final model. ``pipeline_flush`` with
``FLUSH_SETTLE=7`` also passes (1,441,224 states in 105 s), so without early reads the old settle is
enough. From the logs::

    pipeline_flush_early: PASS, 296760 states, 703320 rules fired in 25s. (25 s)
    pipeline_flush_early_settle_7: fails as it should, on "free of the flushed tag reaches the flush logic after the second step", 133264 states, 258999 rules fired in 10s. (10 s)
    pipeline_early_repeat_last: fails as it should, on "a busy tag has exactly one holder", 64587 states, 81101 rules fired in 3s. (3 s)
    cover "slot-A read repeated for a last completion that finds its entry" hit 5720 times

.. table:: Before and after (three threads)

   ======================  ===================  ===================
   run                     before               after
   ======================  ===================  ===================
   pipeline_early          1,497,824 in 159 s   1,480,924 in 165 s
   pipeline_flush          1,431,816 in 106 s   1,575,872 in 118 s
   ======================  ===================  ===================

The repeat lets some completions go without a slot, so the early run reaches slightly fewer states.
The flush run grows with the eighth settle cycle.

Trials and what is not checked
------------------------------

* ``pipeline_flush_early`` with completions that are not last and the misread header, three headers
  in flight, was still running after 300 s. The committed size never refuses a completion (the
  finished search missed both refusal covers), so ``REFUSALS=false`` waives them there, and the
  covers for an early read that serves nothing and a repeat of a last completion cannot be hit at
  that size.
* Repeated reads under the flush are therefore checked only for last completions behind nothing
  that can repeat. The full repeat is checked in ``pipeline_early``, without the flush.
* ``pipeline``, ``pipeline_two_words``, ``pipeline_clear_after_read`` and the older variants were not
  run again on the new model. Their constants leave the new rules off.
* The front hold for credit or configuration is still not modelled. The RTL registers
  ``tag_req_early`` only when stage 0 moves to stage 1, which removes the stale serve noted before.
