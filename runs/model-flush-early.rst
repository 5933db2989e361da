Model runs for the flush disarm and the early read slot
=======================================================

Two changes to the tag path went into the pipeline model. The tag flush left a window in which a
request takes the tag after the first step, its write lands after the second command is taken, and
the second step frees the tag under it. The RTL now arms the owner's allocator at A + 3, disarms it
when the tag is handed out, and frees at B + 3 only while armed. The early read slot lets a
completion in the west port register read its bank at the edge before slot A, on an edge that
nothing else uses, and serves the completion only if it reaches stage 1 with the same fields.

We modelled the RTL's flush with the RTL's band registers (``RTL_EDGES``, write at edge 8 and free
at edge 9), the RTL's clear and the flush edges of the change (``RTL_FLUSH``), with the disarm as
the rule ``FLUSH_DISARM``. The early slot adds the west port register and each bank's early read
(``EARLY_SLOT``), a misread header as input, and two rules, ``EARLY_CLEAR_WAITS`` and
``EARLY_AVOIDS_BOOKED``. Both checked runs pass and the four new variants stop on their checks. The
document *Model checking of the tag path* gives the edges and the traces.

Runs
----

Every figure below is from one ``make model MODEL_THREADS=3`` on commit ``fbaa10c``, which passed
with exit 0 in 1504 s while other jobs loaded the 15-core machine (load average 5 to 7). The
counterexample sizes on one thread come from ``formal/run_model.sh`` with ``MODEL_THREADS=1`` and the
same settings.

.. table:: New runs

   =====================================  ========  =========  ===========  ======  ================
   run                                    expected  states     rules fired  time    one thread
   =====================================  ========  =========  ===========  ======  ================
   pipeline_flush                         pass      1,431,816  4,196,684    106 s
   pipeline_early                         pass      1,497,824  3,928,132    159 s
   pipeline_flush_no_disarm               fails     100,347    163,151      4 s     179,430 states
   pipeline_early_clear_at_read           fails     208,695    378,397      13 s    390,641 states
   pipeline_early_on_booked_edge          fails     81,819     100,039      4 s     217,966 states
   pipeline_early_margin_without_stage_0  fails     5,836      6,902        0 s     5,487 states
   =====================================  ========  =========  ===========  ======  ================

Each variant stopped on its named check: "a busy tag has exactly one holder" for the first two,
"two reads of one bank at one edge" and "credit taken with no free tag" for the others. From the
output of ``make model``::

    pipeline_flush: PASS, 1431816 states, 4196684 rules fired in 106s. (106 s)
    pipeline_early: PASS, 1497824 states, 3928132 rules fired in 159s. (159 s)
    pipeline_flush_no_disarm: fails as it should, on "a busy tag has exactly one holder", 100347 states, 163151 rules fired in 4s. (4 s)

From the covers of ``pipeline_flush`` and ``pipeline_early``::

    cover "request takes the flushed tag while the allocator is armed" hit 41572 times
    cover "request takes the flushed tag at the edge of the flush free" hit 6016 times
    cover "second flush step finds the flush cancelled" hit 470228 times
    cover "completion served by an early read" hit 850236 times
    cover "early read serves nothing" hit 638604 times
    cover "early request meets an edge booked by slot B" hit 33628 times

The new state made every pipeline run slower, although the existing runs reach the same states and
fire the same rules. The state vector grew from 412 to 516 bits, and at first the early order
parameter doubled the rule instances of every run. Giving that parameter a single value without the
early slot took most of it back.

.. table:: Existing runs before and after (three threads)

   =========================  ===========  ==========================  ===========
   run                        before       new model, first make       final make
   =========================  ===========  ==========================  ===========
   pipeline                   108 s        155 s                       119 s
   pipeline_two_words         79 s         136 s                       103 s
   pipeline_clear_after_read  163 s        257 s                       190 s
   whole target               15 min 57 s  30 min 34 s (1834 s)        25 min 4 s
   =========================  ===========  ==========================  ===========

The "before" column is the document's earlier figures, measured under another load. Back to back on
the two-word run, the old model took 80 s, the new one 139 s, and the new one with the single-valued
parameter 99 s.

Trials that did not go in
-------------------------

* The RTL's edges alone, at the main run's size, stop on "refused completion waited too long"
  (162,438 states on one thread). Two reads writing at edges 8 and 10 refuse a completion twice with
  one bank word. The flush run keeps the one-cycle bound because its completions all enter slice 1.
* The flush run with completions on both slices (no not-last completions, wait bound two cycles)
  passed at 4,836,456 states in 362 s, over the limit.
* The early-slot run with three headers in flight found no failed check (896,556 states, 112 s) but
  hit no refusal. With four headers in flight and completions on both slices it was stopped after 900 s
  at 7.66 million states.
* A run with both the RTL's flush and the early slot, three headers in flight and no not-last
  completions, finished at 3,404,436 states in 389 s. Its only errors were the two refusal covers.
* With the disarm kept only for a pick at B + 2 (an edit of the model that was not committed), the
  search finds a pick at B + 1 that the free lands under (179,430 states on one thread). So the main
  window, and not only its last edge, is caught.

Not checked: the RTL itself, the early slot and the RTL's flush in one run, the CANCELLED status,
and four slices.
